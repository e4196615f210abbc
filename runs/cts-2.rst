cts-2: clock nets split at 50 ps with repeaters
===============================================

Run cts-2 builds the clock trees with the tree stage of commit ``b331df5`` on the placement of run route-8, in a checkout of commit ``faaa92f`` with that stage's two files changed, and stops after the tree stage's repairs. It is the trial that decided the split limit of the tree stage. Its ctl delay chain still used BUFx4 cells, which commit ``b331df5`` changed to BUFx12f afterwards, so that change has not been run on this placement.

Cause
-----

The tree of run route-11 split clock nets over 80 ps at SS on placement estimates, on the assumption that a pin at 80 ps at SS stays under sign-off's clock slew limit of 60 ps at TT. A scratch script (not part of the flow) read every clock pin's slew on route-11's finished tree at each corner alone, on placement estimates with clock wires on M5. These slews come from the wire and barely depend on the corner, so the assumption was wrong:

.. list-table::
   :header-rows: 1

   * - Route-11's tree, placement estimates
     - SS alone
     - TT alone
   * - clock pins over 60 ps (of 19,968)
     - 108
     - 78
   * - worst pin, ``clknet_2_0_0_clk_core_trunk_4_regs`` (one BUFx24, 4 loads 120.6 um away)
     - 117.7 ps
     - 114.5 ps

The worst nets were those that the first split had already cut. Each group's buffer sat at the centre of its loads, 80 to 120 um from the driver, so the driver still fed several long wires, now to BUFx12f inputs. Nets with a single load, such as a clock gate's output to its subtree's root 100 um away, were not split at all (72.6 ps at TT).

Fix
---

Commit ``b331df5`` splits every clock net over 50 ps at SS on placement estimates, including nets with one load, and puts a BUFx12f repeater every 50 um on the way from the driver to a group that lies farther than that. A single group within 50 um of its driver is left alone, since a buffer cannot make its load lighter.

Result
------

From the tree stage's log::

    Clock split: 86 nets over 50 ps, 400 buffers
    Clock split: 20 nets over 50 ps, 6 buffers
    Clock balance core: 1225 leaves from 595.5 to 776.4 ps, target 713.0 ps
    Clock balance core, pass 1: 2417 delay buffers at 20.0 ps each, leaves now from 681.0 to 776.4 ps
    Clock balance core, pass 2: 198 delay buffers at 18.8 ps each, leaves now from 691.5 to 776.4 ps
    ctl insertion: core 661.4 ps, ctl 630.6 ps after 6 delay buffers
        final |      37 |      45 |        9 |      0 |     0 |    -0.0% |   10.413 |   -25397.2 |        0.0 |      0 | scan_out[5]
    [INFO RSZ-0032] Inserted 7526 hold buffers.

.. list-table::
   :header-rows: 1

   * - Tree stage on route-8's placement (placement estimates)
     - route-11 (``faaa92f``, split at 80 ps)
     - cts-2 (split at 50 ps, repeaters)
   * - split buffers
     - 211
     - 406
   * - clock pins over 60 ps at TT
     - 78 (worst 114.5 ps)
     - 1 (61.4 ps, the last ctl delay buffer, a BUFx4 driving ctl's tree root 86 um away)
   * - core leaves after balance
     - 654.8 to 708.6 ps
     - 691.5 to 776.4 ps
   * - leaf delay buffers
     - 1,448
     - 2,615
   * - core mean arrival (``mean_clock_arrival``)
     - 628.6 ps
     - 661.4 ps
   * - port registers of fill, job and result against the mean of all core registers, SS
     - -7.5 to +15.5 ps (411 registers)
     - -13.3 to +12.7 ps (411 registers)
   * - setup after the tree's repair
     - +10.1 ps
     - +10.4 ps
   * - hold buffers after the tree
     - 7,814
     - 7,526

The port-register figures come from a second scratch script, which takes the registers at the end of every path from the fill and job inputs and at the start of every path to the result outputs, and reads their clock arrival at SS. It finds 411 registers where sign-off counted 442 in run route-10, and it leaves out the fill intake's clock gate, which arrives 140 to 147 ps early in both trees.

The repeaters make the gated interpolator trees later. The 32 core leaves over 740 ps are all in ``interp_l1``'s span and capture trees at the east edge, 21 to 23 stages deep, behind repeater chains from the trunk to the clock gate, from the gate to its subtree's root and from there to the groups. The balance target is the 90th percentile of the leaves, so these stay late and core's leaves end 85 ps apart rather than 54 ps. No limit holds the spread itself, and setup and hold after the tree are no worse.

Not checked here: routed slew (this run stopped after the tree stage), the BUFx12f ctl chain, and sign-off's own port-register count.
