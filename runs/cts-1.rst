cts-1: clock trees of core and ctl
==================================

The placed database of run place-3 (RTL and floorplan of commit ``c6a7bfb``) was taken through clock tree synthesis several times in scratch sessions before the tree hooks of commit ``42c7033`` were written. Each trial stopped before timing repair, and its figures are at the slow corner from ``mean_clock_arrival`` unless said otherwise. The ranges below come from ``report_clock_latency`` with both corners loaded, so their low end is the fast corner's early arrival and their high end the slow corner's late one. They show the shape of each tree, not a skew.

What the trials showed
----------------------

The stock tree, with the SRAM clock pins taken off and clock wires estimated on M5, put the core registers between 210 and 585 ps (mean 459 ps) and ctl's at a mean of 214 ps. A placed trunk from the west pin to the centre tap costs 169 ps in five BUFx16f stages, 28 ps each, and with it the stock tree reached 373 to 899 ps (mean 761 ps). The clock paths showed why::

    1   23.4  364.6  147.7  467.6 ^ interp_l1/hfilter_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
    2   15.4   35.3   96.5  564.1 ^ clkbuf_0_interp_l1/hfilter_clk/Y (BUFx24_ASAP7_75t_L)

Global placement keeps each clock gate beside its enable logic, far from its registers, and an ICGx1 drove the long wire to its subtree's root. The tree builder then added chains of up to nine delay buffers on the other branches to match. Moving each gate to the centre of its registers and sizing it to x4 brought the mean to 597 ps and the range to 316 to 709 ps.

Within one corner the leaf buffers of core still spread from 559.5 to 707.8 ps. Our leaf balance adds BUFx2 chains in front of early leaves up to the 90th percentile of the leaf means. Two passes gave 633.6 to 730.8 ps with 4,098 delay buffers on core and 2 on ctl.

Taps for the SRAM clocks on nearby tree nets failed twice. Wires of 60 to 130 um to the SRAM pins slowed the nets they hung on, and the SRAMs came out between 426 and 842 ps against a target of 557 ps. The spines now built from the core tap reach 628 to 776 ps against a target of 615 ps (the register mean of 655 ps less 40 ps). Eight SRAMs are within 35 ps of it, but the two source SRAMs (758 and 776 ps) and the four lowest and highest window SRAMs of columns C and D (734 and 735 ps) are late, so their input hold and read paths were left to repair.

The ctl tree came out at 437.5 ps against core's 655.9 ps. Eight BUFx4 delay buffers between the ctl tap and its tree brought it to 648.9 ps.

Timing repair after the tree
----------------------------

The cts stage of commit ``42c7033`` then repaired setup and hold at both corners on placement estimates::

    [INFO RSZ-0094] Found 4 endpoints with setup violations.
        final |       0 |       5 |        0 |      0 |     0 |    +0.0% |   10.114 | ...
    [INFO RSZ-0046] Found 10408 endpoints with hold violations.
        final |       2 |    6759 |            0 |    +1.9% | -50.026 | -14555.981 | interp_l1/capture_tag[2]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst hold paths are scan hops between leaves 97 ps apart at the fast corner and AXI4-Lite inputs whose register is clocked 54 ps after the mean register that the port delays refer to::

    cost_l0/valid_stage[2]$_SDFF_PP0_/QN -> interp_l1/capture_tag[2]$_DFF_P_/SI slack -49.851955
    s_axil_wdata[23] -> regs/write_data[23]$_DFF_P_/D slack -30.413532

In this OpenROAD a hold repair visits each violating endpoint once, so one call stops short. A second call in a scratch session took the total negative hold slack from -14.7 ns to -0.75 ns with 6,012 more buffers, and setup stayed at +0.5 ps. The hook before global routing (``flow/route_prepare.tcl``) therefore makes further passes on placement estimates. The hold buffers of this tree, about 12,800 in all, are far more than the 800 per 2,900 flops seen on other ASAP7 blocks, because the scan chains were stitched by location before the tree and hop between leaves that are up to 100 ps apart.

.. list-table::
   :header-rows: 1

   * - Tree
     - Core mean (ps)
     - Core range, both corners (ps)
     - Delay buffers
   * - stock, SRAMs off
     - 459
     - 210 to 585
     - 60
   * - trunk, stock tree
     - 761
     - 373 to 899
     - 134
   * - trunk, gates moved and sized
     - 597
     - 316 to 709
     - 82
   * - with leaf balance (commit ``42c7033``)
     - 655.9
     - (leaves 633.6 to 730.8, slow)
     - 4,180

Not done: the chains were not stitched again by leaf after the tree, which would remove most scan hold buffers; the SRAM spines do not yet reach their target on the late side; and no tree figure here is from extracted parasitics. The sign-off run gives those.
