Trial netlist at six register entries
=====================================

``RF_ENTRIES`` at 6 (the module's default from this run on), both levels
resynthesized and placed again with the same scripts (``make place-tile
report-tile abstract-tile``, then ``make place-array report-array
check-floorplan-array``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 entries
     - 6 entries
   * - tile cells after synthesis
     - 36,675
     - 34,110
   * - tile cells placed
     - 36,085
     - 33,650
   * - tile area at 54%
     - 4,984 um2
     - 4,652 um2
   * - tile scan flops
     - 4,473
     - 4,183
   * - tile WNS at SS
     - +139.8 ps
     - +204.8 ps
   * - tile SLVT share
     - 29.1%
     - 29.0%
   * - array cells placed
     - 12,987
     - 12,796
   * - array WNS at SS
     - +18.0 ps
     - +25.6 ps
   * - array die
     - 531.792 x 360.180 um
     - 514.512 x 349.380 um

Six entries is the size nearest the planned 26,000 cells. The tile stays 31%
above that estimate. A trial mapping of the 8-entry RTL with Yosys's default ABC
script (outside the flow) gave about 25,200 cells, against 36,675 in the flow,
so most of the difference is the delay-oriented mapping and the buffering that
it brings, not logic. We kept the delay script
because the ALU loop is the critical path.

The tile's worst path is still the ALU loop of one cluster (report excerpt,
``build/sce_tile/reports/setup.rpt``)::

    read_a[10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)               60.8
    _17616_/Y (INVx1_ASAP7_75t_R)           fanout 11          159.7
    cluster[1].u_cluster/place1708/Y (BUFx5_ASAP7_75t_L)       222.7
    cluster[1].u_cluster/_3195_/Y (AO221x1_ASAP7_75t_SL)       331.2
    cluster[1].u_cluster/_3444_/Y (MAJx2_ASAP7_75t_R)          415.3
    ...
    cluster[1].u_cluster/u_regfile.entry[1]$_DFFE_PP_/D        978.5
    data required time                                        1183.2
    slack (MET)                                                204.8

The array's worst path is the SRAM read into the input-ready flop through the
sequencer's hold decision (42.0 ps of slack on that endpoint, 25.6 ps worst
over the design), again on the SRAM's typical-only view.

The floorplan and scan check passed on both placed databases: 8 chains of 522
or 523 flops in the tile, and 815, 815, 815, 815 and 469 flops in the
band's chains. The control band is 9.72 um high and the channels 8.424 and
8.100 um.

Not checked in this run: clock tree, routing, hold, IR drop. The tile's
cluster strips are not fenced; the placer put the clusters in quadrants.
