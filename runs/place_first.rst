.. ----------------------------------------------------------------------------
.. place_first.rst : first placement of the full design
.. ----------------------------------------------------------------------------

==================================
Run record: first global placement
==================================

``make ci-flow`` took the first full netlist (commit bcafd6a) through the floorplan of
the plan (core 184.5 x 123.1 um, banks at the west edge, map copies along the north
edge of the lanes region), the M1 to M9 grid, the scan swap, timing-driven global
placement, the stitching of 16 chains and detailed placement.

The placed design holds 13,360 um2 at 54% utilization. At SS in the functional mode,
with ideal clocks, 5% derates and 28 ps of uncertainty, the worst setup slack is
+64 ps, so placed timing is within the 5% of the period (47 ps) that the RTL freeze
asks for. The worst hold slack at FF is -2.8 ps (TNS -7.4 ps), at the data inputs of
the candidate banks, whose 50 ps hold time the clock tree stage repairs::

    33.91   33.91 ^ u_ingress.main_data[33]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    14.28   48.19 v _051660_/Y (INVx4_ASAP7_75t_L)
     9.04   57.22 v u_cand_buf.u_bank0.u_mem/wd_in[33] (fakeram7_64x256)
    ...
    -2.78   slack (VIOLATED)

The check of the placed design (constraints, endpoints, macros and supplies) was
clean. Nothing after placement was run.
