.. ----------------------------------------------------------------------------
.. design_review.rst : review findings on the plan and their cover
.. ----------------------------------------------------------------------------

========================
Design review of the plan
========================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in it and read
only the requirements and the plan. Each finding below came with a failing case worked
through the plan. A second review of the same kind was made of the plan as fixed. The
findings, their severity, the fix and the test or run that covers each are listed here.
Test names are runs of the top-level testbench (``tb/runs.txt``) on the cases written by
``model/gen_cases.py``. A cover marked *open* has not yet been seen to pass.

2 First review
==============

The findings of the first review are given in the following table.

=====  ========  ==========================================  ===========================================  ==============================
ID     Severity  Failing case                                Fix                                          Covered by
=====  ========  ==========================================  ===========================================  ==============================
DR-1   serious   Back-to-back blocks of N = 4 with two       One ranking set; results move at once to a   ``workload`` (N = 1 to 8
                 result buffers held from issue to the last  20-beat egress FIFO reserved at issue        streams), throughput_pct
                 beat issue at 0, 2, 12, 14, 24: about half  (specification 4.4)
                 the required rate
DR-2   serious   Blocks of N = 256, 4, 256 with one block    The banks form one 128-word ring, even and   ``workload`` (N = 256, 4, 256
                 per bank: the third block waits for a bank  odd words alternating; reads first          repeating); ``random1``
                 while the first is read, about 54%
DR-3   serious   Aligned 64 x 64 CUs with N = 4: four tile   Tile-full bits set in one cycle; only        ``workload`` (64 x 64 and
                 writes per CU against three cycles          partly covered tiles are written; eight      ternary-split sequences)
                                                             bypass entries
DR-4   serious   A CU without a header (intra, or           One feedback word for every coded CU, with   ``directed`` (intra 8 x 8,
                 128 x 128 skip) is never marked coded, so  a release flag before each block             then (-8, 0))
                 a valid reference into it is dropped
DR-5   serious   CTU 128, 8 x 8 block at (128, 64), vector  Four entered-region bits of the current      ``directed`` (both split
                 (-64, -64): valid after a vertical first   CTU (specification 3.4, V6)                  orders)
                 split, invalid after a quad split
DR-6   serious   A row-start clear applied at block issue   All map and history changes come from       ``directed`` (row starts at
                 wipes the map under the previous block's   feedback words in coding order; the map     widths 1152 and 1088)
                 last reads; late writes of the old row     needs no clear, because tiles carry a
                 land in reused slots                       generation and lap tag (specification 3.1)
DR-7   serious   Deferring one copy's write while its lane  All four copies are written in one cycle;    ``directed`` (reads of the tile
                 reads the word has no bound and lets the   a read that meets a write returns the old    being written in every cycle);
                 copies differ                              word and the bypass holds the CU until the   macro model
                                                            cycle after its last write
DR-8   serious   With a two-stage synchronizer only, a      The synchronizer output clears the           ``reset`` (assertions on
                 beat is accepted in the first reset cycle  handshake registers, one more register       in_ready and out_valid, an
                 and lost, and in_ready is low in the first gives the core reset                         access in the first cycle
                 cycle after reset                                                                       after reset)
DR-9   serious   Four map copies with channels and halos    Lanes region widened to 80 um                Floorplan check in CI; placed
                 need 77.4 um; the lanes region was 65 um                                                layout picture
DR-10  minor     9,000 scan flip-flops leave 0.066 um2 per  Estimate restated as 8,000 um2 of cells;     First synthesis and placed
                 other cell; the start would be about 61%   outline fixed at RTL freeze                  utilization in runs/
=====  ========  ==========================================  ===========================================  ==============================

3 Second review
===============

The findings of the second review are given in the following table.

=====  ========  ==========================================  ===========================================  ==============================
ID     Severity  Failing case                                Fix                                          Covered by
=====  ========  ==========================================  ===========================================  ==============================
DR-11  serious   A release that arrives before its block's   Releases are counted, not matched to a      ``directed`` (release before
                 header was dropped as a stray, and the     waiting block (interface 4.1); no release   header)
                 block then waited forever                  is ever dropped
DR-12  serious   The first block of a CTU was checked        The entered-region register carries the     ``directed`` (64 x 64 at
                 against the previous CTU's entered bits     CTU tag, and map tiles carry generation     (128, 0), vector (-64, 0))
                 and its reused map slot                     and lap tags, so stale state reads as
                                                             uncoded without a clear
DR-13  serious   Holding later feedback words until the      History and entered-region updates take     ``workload``, throughput_pct
                 block's last map read forced four extra     effect once the previous block has issued;
                 cycles between blocks                       map effects reach later blocks through the
                                                             bypass with an epoch compare
DR-14  serious   After reset, a first CU without a header    The header's ``first`` flag; every other    ``directed`` (first CU without
                 made every later release one block early    block waits for its own release             a header)
DR-15  serious   A map read that met the first write to a    The tile state is sampled in the read       ``directed`` (reads of the tile
                 cleared tile saw the new valid bit with     cycle with the word; tiles are never        being written)
                 the old word                                cleared, only re-tagged
DR-16  serious   Pruning before validity let 32 invalid      Validity is checked before pruning, and     ``directed`` (32 invalid, then
                 vectors fill the list and displace valid    only valid vectors enter the list           4 valid)
                 ones
=====  ========  ==========================================  ===========================================  ==============================

4 Findings during design
========================

The findings made while writing the specification are given in the following table.

=====  ========  ==========================================  ===========================================  ==============================
ID     Severity  Failing case                                Fix                                          Covered by
=====  ========  ==========================================  ===========================================  ==============================
DR-17  minor     The 24-bit saturation of the cost can       None needed: the largest cost is 81,150     ``directed`` (largest cost)
                 never act (lambda below 256, at most 61     (specification 3.7)
                 bins, 16-bit hash cost)
DR-18  serious   A CU of the previous picture still in the   Bypass entries and map tags hold the row    ``random1`` (several pictures)
                 bypass matches a unit at the same position  generation, which every picture start
                 of the next picture                        advances
DR-20  serious   After a change of picture or CTU size,     The first CU of each picture clears every  ``config`` (256 x 128, three
                 tile rows that the smaller pictures never   tile's valid bit, in order with the map   256 x 32 pictures, 256 x 128)
                 write keep an old tag, which matches again  writes (specification 3.2)
                 after four row starts: an 8 x 8 block at
                 (128, 0) with vector (72, 100) was accepted
DR-21  minor     Pictures of one or two CUs a CTU row could  None yet; open. A wider generation tag or   none; no case reaches it
                 leave four row starts waiting in the        an issue rule that counts row starts would
                 bypass, so the two-bit generation wraps     close it
                 while older tiles are still unwritten
DR-19  minor     Feedback words leave the queue one a cycle  None yet: the limit is stated              ``workload`` (about one word a
                 only after the previous block issues, so    (specification 4.4, interface 9). Applying block); open for pictures with
                 epochs of many headerless CUs (three or     words ahead of the previous block's issue   many headerless CUs
                 more words before a one-group block) hold   needs a history snapshot per epoch
                 the next block back
=====  ========  ==========================================  ===========================================  ==============================
