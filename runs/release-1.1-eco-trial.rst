Release 1.1 ECO, trials on release 1.0's databases
==================================================

The functional ECO of release 1.1 is a scripted stage on release 1.0's final
array database. That database was rebuilt in this session from a clean
build folder (the machine's build cache was empty), and its detailed
routing had not ended when the session had to land, so the ECO's stage ran
only as trials on an earlier stage of the same build, the array's
global-route database (commit 3f1fcfb's stage inputs, equal to release
1.0's). This record gives what those trials showed. Nothing here is a
sign-off figure.

Cones
-----

``make eco-edits`` synthesizes the patched RTL with the release's script and
settings (``make synth-eco``) and compares the two netlists end by end with
``flow/scripts/eco_cones.py``. A first comparison by cone structure found
1,860 changed ends, most of them the same functions mapped differently by
ABC, so the script compares each end by simulation of 2,048 random patterns
over the cone's leaves (registers by name, ports, macro pins and constants)
and by the set of those leaves. That leaves::

    56 cone ends changed, 12 added, 0 removed, 12 new registers
    edits: 404 cells, 12 registers, 56 ends

The 56 ends are the data pins of the descriptor FIFO's entries and pointers,
``result_number``, the landing buffer's pointers and fill, the sequencer's
``words_used`` and ``store_allowed`` (which take ``word_dropped``),
``s_axil_rdata[2:1]`` and ``irq``, and the enables of the 4 descriptor-entry
and 4 landing-buffer clock gates. Three registers are named otherwise in the
patched netlist (each column port's landing flag now also drives a port,
and the interrupt bits became buses) and are mapped back by name
(``ECO_RENAMES`` in the Makefile).

Edits
-----

The stage, with ``ECO_FROM=global_route ECO_TRIAL=edits``::

    [INFO FLW-0209] 56 cone ends reconnected, 78 clock-gate copies among them
    [INFO FLW-0210] 160 dead cells removed
    [INFO FLW-0215] 404 cells, 12 registers and 1 tie cells added

Detailed placement moved only the 417 new cells (0 failures, at most 45.5
um). Each new register is clocked from the leaf of the nearest free band
flop of its clock and stitched into that flop's chain ahead of it; flops on
the early branch, on the port registers' ``port_gate_*`` leaves and the
core reset register are passed over. A first version put the new flops
after their neighbour and stopped where the neighbour's output reached the
next scan input through a hold buffer (FLW-0213), so the flop now goes
ahead of its neighbour, taking over the neighbour's scan input net.

The command's ``frozen`` check, with this trial database against the
global-route database as its start (a scratch configuration)::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    fail placement: 160 changes: _08906_ (removed), ... and 155 more
    fail clock_tree: 12 changes: batch_refused$_SDFF_PN0_ (added), ...
    figures: cells_added=417 cells_removed=160 cells_resized=0 cells_moved=0 nets_rerouted=0

The two failing items are the swept gates and the new registers, which the
ECO's ``[frozen]`` table lists under ``except`` (written by
``flow/scripts/eco_frozen.py`` from the run on the final database).

Timing of the edits, before repair, at FF on placement parasitics: the new
cones reach ``s_axil_aresetn`` and the early ``queue_valid`` registers
without the hold delay that release 1.0's repair put on the old nets, so
hold reads -328.7 ps at ``s_axil_rdata[2]`` and -116.6 ps at
``buffer_fill[2]``. The stage's repair restores it.

Repair
------

The first repair trial set every start cell ``dont_touch`` to keep it in
place, and ``repair_timing -hold`` stopped on the first new cell whose loads
were all start cells (RSZ-3009, insert_buffer failed). The stage now lets
repair swap start cells only for cells of the same footprint
(``-match_cell_footprint``), remove none of their buffers and clone none of
their gates, so no start cell moves.

With that, ``ECO_TRIAL=repair`` on the same database ran the repair through
in about four minutes on 4 threads::

    [INFO RSZ-0051] Resized 324 instances: 0 up, 0 up match, 0 down, 324 VT
    [INFO RSZ-0046] Found 861 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1003 hold buffers.
    [INFO FLW-0216] 0 delay cells at endpoints left short of hold
    worst slack max 30.19
    worst slack min 10.00

Legalization moved new cells only, at most 18.6 um, with 0 failures, and the
``frozen`` check again found ports, pins, pin order and outline unchanged
and, in placement and the clock tree, only the 160 swept gates and the 12
new registers. The global-route database is release 1.0 before its own
post-route repair, so most of the 861 hold endpoints and the 1,003 buffers
are release 1.0's and not the patch's: on the final database, which meets
hold at every corner, the repair will have only the new cones' paths to
mend.

Routed trial
------------

Once release 1.0's routed database and its extraction were built, the whole
stage ran from them (``ECO_FROM=route``, 8 threads, beside release 1.0's own
ECO round on 12). That database is release 1.0 before its ECO round, at
-108.5 ps of setup and -24.2 ps of hold on the extracted routes. The edits
were as above, and the repair::

    [INFO RSZ-0051] Resized 253 instances: 71 up, 0 up match, 0 down, 182 VT
    [INFO RSZ-0032] Inserted 426 hold buffers.
    worst slack max 30.07
    worst slack min 10.00
    [INFO FLW-0217] wires of 27100 nets destroyed, global routes kept

Detailed routing of all 27,100 signal nets had reached half of its first
iteration after 16.5 minutes (8,532 violations), on a machine shared with
release 1.0's own round, and was stopped so that that round could end
before the session did. The report does not say whether the 71 up-sizes
were start cells, so whether any start cell moved is left to the
``frozen`` check of the run on the final database.

Not run
-------

The stage's reroute to the end, extraction, trim, final stage,
GDS, the ECO's sign-off run, our scripts on its database, its views and the
1.1 hand-off set: all wait for release 1.0's final database.
