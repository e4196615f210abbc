place-2: the L1 window write stage
==================================

Commit ``9c66e9f`` adds the register stage on the window writes into the L1 columns that the plan places in the centre (see place-1). The run was ``make place NUM_CORES=8`` from a clean clone. Timing is from ``scripts/placed_timing.tcl`` and cells from ``scripts/cell_report.py``, as in place-1.

.. image:: place-2.png

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1 (``b182ae3``)
     - place-2 (``9c66e9f``)
   * - Logic cells after synthesis
     - 137,067
     - 133,595
   * - Flops
     - 15,062
     - 15,346
   * - SLVT share of logic cells
     - 33.5%
     - 35.6%
   * - WNS at global placement (ps)
     - -33.5
     - -39.9
   * - Failing endpoints at global placement
     - 3 (fill write data into L1 SRAMs)
     - 8 (``scan_out[14]`` and the scaler)
   * - WNS after detailed placement (ps)
     - +12.9
     - -7.4
   * - TNS after detailed placement (ps)
     - 0
     - -30.8
   * - Cell area after detailed placement (um2)
     - 20,234
     - 19,930

The L1 write data no longer appears among the failing paths. The synthesized count moved by 3,500 cells although only the window store, fill intake and top changed, so the two runs differ by synthesis noise of about 3% as well. At global placement the worst path was ``scan_out[14]``, whose chain ends on ``job/beat_data[41]``, a flop whose output also carries 47 fF of functional load (590 ps slew before repair). Repair after global placement buffers it, and it is gone after detailed placement.

After detailed placement the seven failing endpoints are all in the scaler's first multiply::

    scale/product_carry[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  834.10  841.50   -7.40 (VIOLATED)
    scale/product_sum[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  838.23  845.01   -6.78 (VIOLATED)
    scale/product_sum[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  832.09  837.37   -5.29 (VIOLATED)

The path starts at the scaler's step register, decodes which of the four scalings is in the multiplier, selects that scaling's table entry through a 4:1 mux and only then forms the partial products (about 600 ps before the first partial-product gate). The next commit selects each scaling's entry with its own stable select and lets the step bit only gate it, which takes the decode off the multiplier's input (run place-3).

WNS stays within the 5% of the period (-44 ps) that the trial netlist must meet. Nothing after detailed placement was run.
