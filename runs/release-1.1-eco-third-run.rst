Release 1.1 ECO, third and fourth runs on release 1.0's final database
======================================================================

These runs follow run record release-1.1-eco-first-run, whose second run
routed to 0 violations and then missed setup by 144.1 ps after the trim
stage. They ran in the same clone beside the project and the same build
(laid empty at commit 3f1fcfb and resumed across session stops, so not a
clean ``make signoff``), on release 1.0's final array database and its
extraction, with the ECO stage's 12 routing threads. Trials ran in a
second clone on 3 threads, on the same release database.

The second run's routed database, read
-----------------------------------------

Its worst path after the trim stage (SS, ``build/sce_array_eco/final.odb``
with the stage's extraction) ran from ``u_stream_out.descriptor_read[1]``
to ``u_stream_out.buffer_fill[1]`` through 14 new cells. Their places,
in path order, in um along the band::

    eco_cell_8 26.6, eco_cell_22 78.9, wire19163 141.2, wire19162 192.9,
    eco_cell_32 223.2, wire19148 260.2, wire19147 301.4, eco_cell_16 345.6,
    eco_cell_50 234.6, eco_cell_3 344.8, eco_cell_2 347.4, eco_cell_249 329.8,
    eco_cell_248 304.6, eco_cell_247 304.7, eco_cell_246 121.8

about 1 mm of wire, and about 300 ps of wire delay. The launching flop
``descriptor_read[1]`` drove 14 loads as an SDFHx1 (216 ps of slew): the
repair had sized it to SDFHx4, and the stage had given it its start width
back, with 80 other start cells. The second-worst end, ``s_axil_rdata[1]``,
missed by 81.6 ps.

Three causes, and the changes for them (commit f5571d5):

1. **Placement.** Each new cell stood at the mean of its placed neighbours
   only, so a cone's cells lay wherever their registers pulled them one by
   one. Relaxation passes now move every new cell to the weighted mean of
   all its neighbours, new cells at their latest points and start cells
   fixed, each net weighing 1/(pins - 1): the least total of squared net
   lengths with the start cells as anchors. The new cells' nets went from
   22,834 um to 12,994 um of half-perimeter (62 passes), before
   legalization.
2. **Start widths.** A widened start cell now keeps its size where its new
   box stays in the core and overlaps no other start cell (the fill is
   gone, so most have room), and gets its start master back otherwise.
   [frozen] placement forbids moving a start cell, not sizing it.
3. **Parasitics.** The repair read estimates for every net, the routed
   clock tree too (setup -1,126.6 ps and hold -483.2 ps before the repair).
   It now reads the release's extraction for every net whose pins are
   those of the start, and estimates the rest. ``read_spef`` replaces
   every net's parasitics, so the stage estimates first (which sets the
   source from which the repair estimates the nets that it changes), reads
   the extraction again, estimates each new or changed net
   (``est::estimate_parasitic_net``) and invalidates the delays. A trial on
   the new placement read setup -265.3 ps with every net estimated and
   -265.9 ps mixed, and a tile input far from the edits
   (``g_column[3].g_row[3].u_tile/scan_in[0]``) kept its extracted slack,
   584.1 ps against 559.3 ps estimated, through ``repair_design``. Without
   ``sta::delays_invalid`` after the per-net estimates, the timer kept the
   extraction's figures (+4.9 ps), so the stage calls it.

Third run (commit f5571d5)
--------------------------

Its log up to the reroute (``build/sce_array_eco/logs/functional.log``)::

    [INFO FLW-0221] new cells' nets: 22834 um of half-perimeter after the first pass
    [INFO FLW-0222] new cells' nets: 12994 um of half-perimeter after 62 relaxation passes
    [INFO FLW-0224] 607 new or changed nets estimated, the others extracted
    worst slack max -265.93
    worst slack min -446.52
    [INFO RSZ-0038] Inserted 17 buffers in 9 nets.
    [INFO RSZ-0051] Resized 43 instances: 6 up, 0 up match, 0 down, 37 VT
    [INFO FLW-0220] 4 widened start cells kept where they have room, 1 given their start width back
    [INFO RSZ-0032] Inserted 270 hold buffers.
    worst slack max -22.57
    worst slack min 10.01

The setup repair reached +30.0 ps, and the hold repair then left -22.6 ps.
The run was stopped in its router's second iteration (about 50 minutes in)
once the trials below had found the two causes.

Trials on the third run's placement
-----------------------------------

- **Hold at the AXI4-Lite inputs.** The hold miss of -446.5 ps was on
  paths from AXI4-Lite inputs to new registers, such as
  ``s_axil_aresetn`` to ``s_axil_rdata[2]``. Release 1.0 strung 12
  HB4xp67 delay cells at the start of every AXI4-Lite input net, and its
  own loads hang past that chain; the stage joined the new loads at the
  pin, before it. A port's new loads now join its net past the buffers and
  delay cells at the port (``port_net``). The trial's hold before repair
  went from -446.5 ps to -69.8 ps, and its hold buffers from 270 to 74;
  setup still ended at -22.6 ps.
- **The -22.6 ps path.** It ran from ``rst_n`` to ``s_axis_tready``
  through two new hold buffers (``hold19104``, ``hold19105``) on
  ``rst_n``'s chain. The setup repair had sized ``core_rst_n``'s flop up
  and back, and the resizer re-estimates every net of a cell that it sizes,
  the flop's clock net too, with the clock layer's RC. The flop's data pin,
  fed by the same chain, then read a hold miss of about 30 ps, and the
  hold repair put its buffers at the start of the chain, which every
  ``rst_n`` load shares. Since a net whose pins are those of the start
  keeps its wires, the stage now lays the parasitics again (extraction, and
  estimates for new or changed nets only) before and after each repair
  step.
- A start cell given its width back is held (``set_dont_touch``) while the
  setup repair runs again round it: with ``core_rst_n``'s flop back at
  SDFHx2, ``m_axis_tdata[18]`` read +28.0 ps, and the second repair brought
  it back to +30.0 ps with one buffer. The hold repair stopped on a held
  cell (RSZ-3009, ``insert_buffer`` failed at ``wire6173/Y``) in one trial,
  so the hold is released before the hold repair.

These three changes are commit ce2060c. Its trial ended before routing at
setup +30.03 ps and hold +10.01 ps, with 17 buffers from
``repair_design``, one from the second setup repair and 81 hold buffers.

Fourth run (commit ce2060c)
---------------------------

The run started at 06:17 UTC on 2026-12-29. Its log up to the reroute
equals the trial's::

    [INFO FLW-0222] new cells' nets: 13117 um of half-perimeter after 62 relaxation passes
    [INFO FLW-0224] 604 new or changed nets estimated, the others extracted
    worst slack max -262.20
    worst slack min -69.76
    [INFO RSZ-0038] Inserted 17 buffers in 9 nets.
    [INFO RSZ-0051] Resized 33 instances: 6 up, 0 up match, 0 down, 27 VT
    [INFO FLW-0219] core_rst_n$_DFF_P_: SDFHx4_ASAP7_75t_SL back to SDFHx2_ASAP7_75t_SL
    [INFO FLW-0224] 621 new or changed nets estimated, the others extracted
    worst slack max 6.32
    [INFO RSZ-0040] Inserted 1 buffers.
    [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
    worst slack max 30.03
    worst slack min -83.15
    [INFO RSZ-0032] Inserted 81 hold buffers.
    [INFO FLW-0224] 770 new or changed nets estimated, the others extracted
    worst slack max 30.03
    worst slack min 10.01
    [INFO FLW-0217] wires of 29236 nets destroyed, global routes kept

Detailed routing began about six minutes later (17,621 violations after
its first iteration), and the session's stop ended the run in the
router's second iteration, so it has no routed result. Its figures above
are placement estimates before routing, and none of them is a sign-off
figure.

Scratch checks on the second run's database
-------------------------------------------

Before the fourth run, the ECO's own checks ran in the trial clone on the
second run's final database (its setup miss aside), to find faults in the
checks themselves:

- ``frozen`` (``signoff run ... --only frozen``): 7 of 7 items passed, with
  cells_added 1,029, cells_removed 173, cells_resized 69, cells_moved 0 and
  nets_rerouted 17,881.
- insertion at SS, TT and FF passed (576.1, 443.4 and 371.9 ps at the band
  flops); the scan shift passed on all 37 chains; flat and model timing
  agreed within 2.5 ps at SS, TT and FF.
- ``check-final-eco`` stopped: it sized the band from ``scan.odb`` in the
  ECO's folder, which the ECO has no reason to hold. The ECO keeps the
  release's floorplan, so the check now reads the release's scan database
  (commit 5bbc118), and passed.
