place-0: trial placements while the RTL was written
===================================================

These runs took RTL snapshots of the day through synthesis, floorplan and global placement in a scratch build, to find the long paths while they were cheap to fix. Timing was read with the same slow-corner OpenSTA session as ``scripts/placed_timing.tcl`` (func constraints, placement parasitics, ideal clocks). The snapshots were not committed one by one, so the table gives the time of day of each.

.. list-table::
   :header-rows: 1

   * - Snapshot
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Worst unit and cause
   * - 00:20
     - global placement
     - -177
     - -4,658
     - scaler, 83 endpoints: both multiplies in one stage each
   * - 01:06
     - global placement
     - -17
     - -22
     - window store, fill write data to SRAM 15 through nine buffers
   * - 01:06
     - detailed placement
     - +3.2
     - 0
     - none
   * - 01:40
     - global placement
     - -52
     - -1,213
     - scaler, 37 endpoints
   * - 02:20
     - global placement, scan stitched
     - -6.0
     - -8.7
     - ``scan_out[14]`` and the scaler

The scaler's misses were gone from the 02:20 snapshot on, whose multiplies are each split into a carry-save stage and a final add with its rounding and clip. The fill write data into the L1 columns came back in place-1 and was fixed there.

Routability-driven global placement did not converge on this design::

    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter: 2782 overflow: 0.194 HPWL: 1037412889
    [INFO GPL-1012] Total routability artificial inflation: 4932.51 (+22.70%)

It had run 973 s and inflated the cells by 23%. With ``GPL_ROUTABILITY_DRIVEN = 0`` timing-driven placement alone reached the 0.10 overflow target in 375 s at four threads, so the flow keeps it off. Congestion is judged at global routing instead, which none of these runs reached.

Scan stitching by location cost about 42 ps of WNS on the 01:40 snapshot (-52 ps stitched against -9.6 ps with the scan inputs left open), mostly on chain ends whose last flop also drives a functional load.
