.. ----------------------------------------------------------------------------
.. ir_drop.rst : static drop at the map SRAMs
.. ----------------------------------------------------------------------------

=================================
Run record: static drop, 2% limit
=================================

The first whole sign-off run of the routed block failed the static drop on both rails,
with the worst points at the map SRAMs, which draw the 2 mW of the specification
through a view only 8.36 um wide::

    fail drop/VDD: 2.0614 % (at most 2), 14.4 mV at u_lane_2.u_map.u_mem (142.759, 112.128)
    fail drop/VSS: 2.1794 % (at most 2), 15.3 mV at u_lane_1.u_map.u_mem (121.934, 111.744)

The current of a map reaches the M9 pins through its M4 rails, the macro grid's M5
straps, the core's M6 straps and then the M7 straps, which stood at twice the M6 pitch,
so only one M7 strap pair crossed each map. The M7 straps now stand at the M6 pitch
(5.4 um) and the macro grid's M5 straps at half the core's M5 pitch (1.35 um). The
same run of the power and drop checks on the new layout passed::

    PASS  ir           2 of 2 items passed
    drop/VDD: 1.1673 % (at most 2), 8.17 mV at u_lane_1.u_map.u_mem (121.934, 112.128)
    drop/VSS: 1.4604 % (at most 2), 10.2 mV at u_lane_1.u_map.u_mem (121.934, 111.744)

The macro powers are the specification's estimates, and the SRAM views are typical
only, so both figures are estimates. Timing after the change: setup +21.0 ps, hold
+5.2 ps (flow report), against +19.7 ps and +6.8 ps before.
