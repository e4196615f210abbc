route-15: the hand-over repair and the rtl check's register names
===================================================================

Run route-15 is ``make route NUM_CORES=14`` from an empty build folder at commit ``cb07da3``, which carries three changes laid out together: the job intake moves to the other window buffer only when that buffer holds the job's ``window_tag`` (a stray tag had released a set that later jobs needed, and the unit hung), the synthesis wraps the flow's ``dfflibmap`` so that every flop is first given a one-bit wire and renamed by it, and the repair stage after routing reads the project's SDC after the extracted parasitics. The run was stopped in the first iteration of detailed routing, because the rtl check on its placed database showed that synthesis still renamed about a third of the registers.

Synthesis and the rtl check
---------------------------

Synthesis gave 143,397 cells and 43,399 um2 with the macros. A scratch synthesis of the same commit without the ``dfflibmap`` wrapper gave the same cells and area, and its netlist differs only in the numbers of internal nets: the flow's own ``renames -wire`` had already named every flop by its register bit, and the wrapper changed no flop name.

``signoff run --only rtl`` on the placed database (a scratch configuration that names ``3_3_place_gp.odb`` as the final database, signoff 1.6d) failed as before::

    FAIL  rtl          4 of 6 items passed, 386 s
            fail registers: 4730 of 14716 registers' next states differ from the RTL: cost_l0.hadamard.butterfly[1][0], ...
            fail macros: 66 of 4388 macro inputs differ from the RTL: win.g_ram[9].u_sram.u_ram/addr_in[0], ...
            note: 825 registers of the RTL have no partner: interp_l0.span_select[1][0], ...
            note: 784 registers of the final netlist have no partner: cost_l0.hadamard.butterfly[0][10], ...

The netlist's names show the cause. ``cost_l0.hadamard.butterfly`` is an array of 8 words of 10 bits in the RTL, and the netlist holds ``butterfly[0][0]`` to ``butterfly[1][39]``: the memory pass had merged the array's write ports into 2 words of 40 bits, so ``butterfly[1][0]`` in the netlist is not the RTL's ``butterfly[1][0]``, and the accumulators that the array feeds failed with it (840 in each cost engine).

Commit ``4868959`` maps register arrays to flops word by word in the flow's canonicalizing step (``memory -nowiden``), before the memory pass can widen them. The same check on that commit's synthesized netlist (scratch build, ``1_synth.odb`` named as the final database) failed 2,149 of 15,458 registers and the same 66 SRAM inputs, with 148 RTL registers and 13 netlist registers left without a partner. Those are registers that Yosys merged with an equal one, such as 7 of the 8 elements of each interpolator's ``span_select`` and ``history_select``, and the fill unit's ``win_wr_row``, whose bits load ``beat[7:2]`` as ``src_wr_addr[6:2]`` do, together with the bits of ``seq.select_state`` and ``seq.merge_wait``, which the check lists as unpaired on both sides although their names match. The check's help says that merged registers are handled, so the two remaining items stand in ``signoff/pending`` as faults of the check, each with its figure. A further scratch synthesis that kept every state register's encoding (``fsm_encoding`` none on every wire) failed 2,144 registers, so it was not taken. The word-by-word mapping costs 2,381 cells (145,778) and 226 um2.

Layout up to detailed routing
-----------------------------

The layout of ``cb07da3`` got as far as the first iteration of detailed routing before it was stopped, and matched route-14's stages closely:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-15
   * - Clock tree
     - core leaves from 643.7 to 866.5 ps before the balance, 739.6 to 866.5 ps after 3,189 delay buffers; ``ctl`` 561.7 to 567.0 ps
   * - Repair after the tree
     - setup +10.2 ps (``scan_out[13]``), hold -11.0 ps after 714 hold buffers, on placement estimates
   * - Before global routing
     - SLVT 28.02% (47,980 of 171,261 cells), setup +2.8 ps
   * - Global routing
     - overflow 0, M2 41.83% used, 1,592,170 um

Not run on this commit: detailed routing to the end, the repair and setup stages, and sign-off. Run route-16 lays out commit ``4868959``.
