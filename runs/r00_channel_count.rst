r00: channel count from the first synthesis
===========================================

The full RTL of commit a959680 was synthesized at the slow corner with
scan-ready flops and the synthesis script of the time, once for each channel
count, to set the count that comes nearest the planned 84,000 cells. The
default mapping (area goal) and the mapping for speed were both run, since the
area goal left the lane accumulators about 1.5 ns short of the clock.

.. list-table:: Cells by channel count (commit a959680)
   :header-rows: 1

   * - channels
     - cells, area goal
     - flops
     - area with macros (mm2)
     - cells, speed goal
     - estimated worst slack, speed goal (ns)
   * - 8
     - 127,220
     - 32,294
     - 4.007
     - 136,737
     - -0.25
   * - 7
     - 112,849
     - 28,886
     - 3.854
     -
     -
   * - 6
     - 98,913
     - 25,478
     - 3.699
     -
     -
   * - 5
     - 85,104
     - 22,070
     - 3.542
     - 92,300
     - -0.16
   * - 4
     - 71,306
     - 18,654
     - 3.385
     - 76,145
     - -0.48

A lane costs about 13,800 cells with its decoder and predictor, against the
plan's 7,900, and the phase evaluator about 11,000 against 3,000, mostly in
its per-channel configuration copies. The block is mapped for speed, so four
channels (76,145 cells, 7,855 under the estimate) come nearer 84,000 than five
(92,300, 8,300 over). Eight channels would also break the outline: 1.45 mm2 of
cells with 2.56 mm2 of macros needs 7.3 mm2 at 55% before scan, against the
7 mm2 limit. Run r01 placed the eight-channel netlist on both outlines.

The count is off the plan's estimate by the lane's size, and is reported as
it is: nothing was added or removed to reach a figure.
