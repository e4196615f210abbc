place-3: scaler entry select off the multiplier's input
=======================================================

Commit ``c6a7bfb`` changes only ``bpr_scale``: each of the four scalings picks its table entry with its own select, which is stable while the scaler runs, and the step bit that says which scaling is in the multiplier only gates that entry into the partial products. An assertion holds that at most one step bit is set, since beat 1 of two descriptors are at least eight beats apart. The run was ``.ci/run`` from a clean clone (20 min 16 s at eight threads, all checks passed) followed by ``make place NUM_CORES=8``. Timing and cells are read as in place-1.

.. image:: place-3.png

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2 (``9c66e9f``)
     - place-3 (``c6a7bfb``)
   * - Logic cells after synthesis
     - 133,595
     - 133,875
   * - SLVT share of logic cells
     - 35.6%
     - 35.4%
   * - WNS at global placement (ps)
     - -39.9
     - +27.7
   * - TNS at global placement (ps)
     - -62.4
     - 0
   * - WNS after detailed placement (ps)
     - -7.4
     - +49.6
   * - TNS after detailed placement (ps)
     - -30.8
     - 0
   * - Hold, ideal clocks (ps)
     - +15.3
     - +15.2
   * - Cell area after detailed placement (um2)
     - 19,930
     - 19,966

At global placement the worst endpoints were the bank counters of the job intake and ``scan_out[13]``::

    job/bank_busy[26]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  833.70  806.06   27.65 (MET)
    scan_out[13] (output)                 462.00  432.85   29.15 (MET)

After detailed placement the worst endpoints are the column accumulators of cost engine 0::

    cost_l0/hadamard/gen_output_row[4].gen_accumulator[5].accumulator[13]$_DFF_P_/D  833.21  783.57   49.64 (MET)

The scaler no longer appears among the worst paths. Die 346.0 x 248.4 um, core 341.7 x 244.1 um, utilization 54.9% after global placement by the plan check, largest move in detailed placement 35.5 um. Chain 14 holds 966 flops and chain 15 the 859 ctl flops.

This is the first run in which setup is met at both placement stages with ideal clocks. The clock trees, routing, the fast corner, shift mode and real hold were not run. The SLVT share (35.4%) and the cell count (2.5 times the plan) remain over their targets.
