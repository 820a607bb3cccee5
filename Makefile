# Itasca-SCE build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3
THREADS ?= 4
OPENROAD := openroad -exit -no_init -threads $(THREADS)

include flow/dont_use.mk

.PHONY: cases synth-tile scan-tile floorplan-tile tapcell-tile pdn-tile pins-tile global-place-tile stitch-tile \
	repair-tile place-tile cts-tile global-route-tile route-tile eco-tile final-tile gds-tile clock-latency-tile \
	report-tile abstract-tile synth-array scan-array floorplan-array tapcell-array pdn-array \
	pins-array global-place-array stitch-array repair-array place-array report-array early \
	check-floorplan check-floorplan-array pictures ci ci-model ci-cases ci-function-tile \
	ci-function-array ci-function-eco ci-flow ci-early ci-floorplan ci-faults FORCE

# test cases
cases:
	$(PYTHON) model/gen_cases.py

# content sums
# A stage runs again when the content of one of its inputs changes, whatever
# the dates. Its .sum file holds the inputs' hashes and is rewritten only when
# they differ. Sign-off runs two makes at once over the tile's stages, so
# each writes its own temporary file.
define content
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(filter-out FORCE,$^) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
# $(call synthesis,LEVEL,RTL)
define synthesis
build/$(1)/synth.sum: $(2) constraints/$(1).func.sdc flow/$(1)/config.mk flow/scripts/synth.tcl flow/dont_use.mk FORCE
	$$(content)

build/$(1)/synth.v: build/$(1)/synth.sum
	rm -rf build/$(1)/orfs
	mkdir -p build/$(1)/logs
	$$(MAKE) -C $$(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$$(abspath flow/$(1)/config.mk) \
		WORK_HOME=$$(abspath build/$(1)/orfs) DONT_USE_CELLS="$$(DONT_USE_CELLS)" \
		$$(abspath build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v) > build/$(1)/logs/synth.log 2>&1 \
		|| (tail -20 build/$(1)/logs/synth.log; exit 1)
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/synth_stat.txt
endef

# stages
# $(call stage,LEVEL,STAGE,SCRIPT,INPUTS)
define stage
build/$(1)/$(2).sum: flow/scripts/$(3) flow/scripts/open.tcl constraints/$(1).func.sdc $(4) FORCE
	$$(content)

build/$(1)/$(2).odb: build/$(1)/$(2).sum
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) $$(OPENROAD) flow/scripts/$(3) > build/$(1)/logs/$(2).log 2>&1 \
		|| (tail -20 build/$(1)/logs/$(2).log; exit 1)
endef

# stages after the tree, timed at SS and FF
# $(call corner_stage,LEVEL,STAGE,SCRIPT,INPUTS,THREADS)
define corner_stage
build/$(1)/$(2).sum: flow/scripts/$(3) flow/scripts/corners.tcl constraints/$(1).func.sdc $(4) FORCE
	$$(content)

build/$(1)/$(2).odb: build/$(1)/$(2).sum
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) openroad -exit -no_init -threads $(5) flow/scripts/$(3) > build/$(1)/logs/$(2).log 2>&1 \
		|| (tail -20 build/$(1)/logs/$(2).log; exit 1)
endef

# tile
TILE_RTL := rtl/sce_pkg.sv $(sort $(wildcard rtl/tile/*.sv))

$(eval $(call synthesis,sce_tile,$(TILE_RTL)))
$(eval $(call stage,sce_tile,scan,scan.tcl,build/sce_tile/synth.v))
$(eval $(call stage,sce_tile,floorplan,tile_floorplan.tcl,build/sce_tile/scan.odb))
$(eval $(call stage,sce_tile,tapcell,tapcell.tcl,build/sce_tile/floorplan.odb))
$(eval $(call stage,sce_tile,pdn,tile_pdn.tcl,build/sce_tile/tapcell.odb))
$(eval $(call stage,sce_tile,pins,tile_pins.tcl,build/sce_tile/pdn.odb))
$(eval $(call stage,sce_tile,global_place,tile_global_place.tcl,build/sce_tile/pins.odb))
$(eval $(call stage,sce_tile,stitch,scan_stitch.tcl,build/sce_tile/global_place.odb))
$(eval $(call stage,sce_tile,repair,repair.tcl,build/sce_tile/stitch.odb))
$(eval $(call stage,sce_tile,placed,detail_place.tcl,build/sce_tile/repair.odb))

synth-tile: build/sce_tile/synth.v
scan-tile: build/sce_tile/scan.odb
floorplan-tile: build/sce_tile/floorplan.odb
tapcell-tile: build/sce_tile/tapcell.odb
pdn-tile: build/sce_tile/pdn.odb
pins-tile: build/sce_tile/pins.odb
global-place-tile: build/sce_tile/global_place.odb
stitch-tile: build/sce_tile/stitch.odb
repair-tile: build/sce_tile/repair.odb
place-tile: build/sce_tile/placed.odb

# Detailed routing alone runs on 8 threads. Nothing else heavy runs beside it.
ROUTE_THREADS ?= 8

$(eval $(call corner_stage,sce_tile,cts,tile_cts.tcl,build/sce_tile/placed.odb,$(THREADS)))
$(eval $(call corner_stage,sce_tile,global_route,tile_global_route.tcl,build/sce_tile/cts.odb,$(THREADS)))
$(eval $(call corner_stage,sce_tile,route,tile_detail_route.tcl,build/sce_tile/global_route.odb,$(ROUTE_THREADS)))
build/sce_tile/extract.sum: flow/scripts/extract.tcl build/sce_tile/route.odb FORCE
	$(content)

build/sce_tile/route.spef: build/sce_tile/extract.sum
	LEVEL=sce_tile STAGE=route $(OPENROAD) flow/scripts/extract.tcl > build/sce_tile/logs/extract.log 2>&1 \
		|| (tail -20 build/sce_tile/logs/extract.log; exit 1)

$(eval $(call corner_stage,sce_tile,eco,tile_eco.tcl,build/sce_tile/route.odb build/sce_tile/route.spef,$(THREADS)))
$(eval $(call corner_stage,sce_tile,final,tile_final.tcl,build/sce_tile/eco.odb,$(THREADS)))

build/sce_tile/final.def build/sce_tile/final.v: build/sce_tile/final.odb ;

# tile GDS
# The technology file's LEF paths count from the DEF's folder, so it is
# written beside the DEF. Streamed from elsewhere, the GDS would lose its
# vias with only a warning.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

build/sce_tile/klayout.lyt: Makefile
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $@ --lef-files $(KIT_LEFS) --reference-dir $(@D)

build/sce_tile/gds.sum: build/sce_tile/final.def build/sce_tile/klayout.lyt FORCE
	$(content)

build/sce_tile/final.gds: build/sce_tile/gds.sum
	klayout -zz -rd design_name=sce_tile -rd in_def=build/sce_tile/final.def -rd in_files="$(KIT_GDS)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=build/sce_tile/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > build/sce_tile/logs/gds.log 2>&1 \
		|| (tail -20 build/sce_tile/logs/gds.log; exit 1)

cts-tile: build/sce_tile/cts.odb
global-route-tile: build/sce_tile/global_route.odb
route-tile: build/sce_tile/route.odb
eco-tile: build/sce_tile/eco.odb
final-tile: build/sce_tile/final.odb
gds-tile: build/sce_tile/final.gds

# clock latency and skew at the tile's flops
# Each corner is timed in a session of its own.
clock-latency-tile: build/sce_tile/final.odb
	for corner in SS TT FF; do \
		LEVEL=sce_tile CORNERS=$$corner $(OPENROAD) flow/scripts/clock_latency.tcl \
			> build/sce_tile/logs/clock_latency_$$corner.log 2>&1; status=$$?; \
		grep -E "^(corner|latency|skew|PASS|FAIL)" build/sce_tile/logs/clock_latency_$$corner.log; \
		test $$status -eq 0 || exit 1; \
	done

report-tile: build/sce_tile/placed.odb
	LEVEL=sce_tile $(OPENROAD) flow/scripts/report.tcl > build/sce_tile/logs/report.log 2>&1 \
		|| (tail -20 build/sce_tile/logs/report.log; exit 1)

# tile abstract for the array
# Each corner's timing model is written in a session of its own, since a
# session with several corners gives every view the slow clock-to-output.
# The views come from the routed tile and its extracted parasitics, except
# in CI's early run, which gives a placed database as TILE_SOURCE.
TILE_PLACED ?= build/sce_tile/placed.odb
TILE_SOURCE ?= build/sce_tile/final.odb
TILE_SOURCE_STAGE := $(basename $(notdir $(TILE_SOURCE)))
TILE_SOURCE_SPEF := $(if $(filter final,$(TILE_SOURCE_STAGE)),build/sce_tile/final.spef)
TILE_VIEWS := build/sce_tile/sce_tile.lef build/sce_tile/sce_tile_SS.lib build/sce_tile/sce_tile_TT.lib \
	build/sce_tile/sce_tile_FF.lib

build/sce_tile/final_extract.sum: flow/scripts/extract.tcl build/sce_tile/final.odb FORCE
	$(content)

build/sce_tile/final.spef: build/sce_tile/final_extract.sum
	LEVEL=sce_tile STAGE=final $(OPENROAD) flow/scripts/extract.tcl > build/sce_tile/logs/extract_final.log 2>&1 \
		|| (tail -20 build/sce_tile/logs/extract_final.log; exit 1)

build/sce_tile/abstract.sum: flow/scripts/tile_abstract.tcl flow/scripts/view_derate.tcl constraints/sce_tile.func.sdc flow/scripts/open.tcl $(TILE_SOURCE) $(TILE_SOURCE_SPEF) FORCE
	$(content)

$(TILE_VIEWS) &: build/sce_tile/abstract.sum
	for corner in SS TT FF; do \
		LEVEL=sce_tile STAGE=$(TILE_SOURCE_STAGE) CORNER=$$corner $(if $(TILE_SOURCE_SPEF),SPEF=$(TILE_SOURCE_SPEF)) \
			$(OPENROAD) flow/scripts/tile_abstract.tcl \
			> build/sce_tile/logs/abstract_$$corner.log 2>&1 || { tail -20 build/sce_tile/logs/abstract_$$corner.log; exit 1; }; \
	done

abstract-tile: $(TILE_VIEWS)

# array
ARRAY_RTL := rtl/sce_pkg.sv $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))

$(eval $(call synthesis,sce_array,$(ARRAY_RTL)))
$(eval $(call stage,sce_array,scan,scan.tcl,build/sce_array/synth.v $(TILE_VIEWS)))
$(eval $(call stage,sce_array,floorplan,array_floorplan.tcl,build/sce_array/scan.odb))
$(eval $(call stage,sce_array,tapcell,tapcell.tcl,build/sce_array/floorplan.odb))
$(eval $(call stage,sce_array,pdn,array_pdn.tcl,build/sce_array/tapcell.odb))
$(eval $(call stage,sce_array,pins,array_pins.tcl,build/sce_array/pdn.odb))
$(eval $(call stage,sce_array,global_place,array_global_place.tcl,build/sce_array/pins.odb flow/scripts/early.tcl))
$(eval $(call stage,sce_array,stitch,scan_stitch.tcl,build/sce_array/global_place.odb flow/scripts/early.tcl))
$(eval $(call stage,sce_array,repair,repair.tcl,build/sce_array/stitch.odb))
$(eval $(call stage,sce_array,placed,detail_place.tcl,build/sce_array/repair.odb))

# The array's two global placements take most of an hour on 4 threads, so
# they run on 8.
ARRAY_PLACE_THREADS ?= 8
build/sce_array/global_place.odb: private OPENROAD = openroad -exit -no_init -threads $(ARRAY_PLACE_THREADS)

synth-array: build/sce_array/synth.v
scan-array: build/sce_array/scan.odb
floorplan-array: build/sce_array/floorplan.odb
tapcell-array: build/sce_array/tapcell.odb
pdn-array: build/sce_array/pdn.odb
pins-array: build/sce_array/pins.odb
global-place-array: build/sce_array/global_place.odb
stitch-array: build/sce_array/stitch.odb
repair-array: build/sce_array/repair.odb
place-array: build/sce_array/placed.odb

report-array: build/sce_array/placed.odb
	LEVEL=sce_array $(OPENROAD) flow/scripts/report.tcl > build/sce_array/logs/report.log 2>&1 \
		|| (tail -20 build/sce_array/logs/report.log; exit 1)

# early sign-off
# CI places the tile only as far as global placement and the stitched chains,
# and the array's early run takes the tile's views from that database.
early: $(TILE_PLACED) $(TILE_VIEWS) build/sce_array/synth.v
	signoff run signoff/sce_tile.toml --early $(TILE_PLACED)
	signoff run signoff/sce_array.toml --early build/sce_array/synth.v

# floorplan and scan targets
check-floorplan: $(TILE_PLACED)
	LEVEL=sce_tile STAGE=$(basename $(notdir $(TILE_PLACED))) $(OPENROAD) flow/scripts/check_floorplan.tcl

check-floorplan-array: build/sce_array/placed.odb
	LEVEL=sce_array STAGE=placed $(OPENROAD) flow/scripts/check_floorplan.tcl

# the same checks on the routed and filled databases
check-final-tile: build/sce_tile/final.odb
	LEVEL=sce_tile STAGE=final $(OPENROAD) flow/scripts/check_floorplan.tcl

check-final-array: build/sce_array/final.odb
	LEVEL=sce_array STAGE=final $(OPENROAD) flow/scripts/check_floorplan.tcl

.PHONY: check-final-tile check-final-array

# layout pictures for the documents
pictures: build/sce_tile/placed.odb build/sce_array/placed.odb
	for level in sce_tile sce_array; do \
		LEVEL=$$level STAGE=placed $(OPENROAD) flow/scripts/picture_def.tcl > build/$$level/logs/picture.log 2>&1 || exit 1; \
		DEF=build/$$level/placed.picture.def PNG=doc/images/$${level}_placed.png WIDTH=900 EXTRA_LEF=build/sce_tile/sce_tile.lef \
			klayout -zz -r flow/scripts/layout_picture.py || exit 1; \
	done

picture-array-routed: build/sce_array/final.def
	DEF=build/sce_array/final.def PNG=doc/images/sce_array_routed.png WIDTH=900 EXTRA_LEF=build/sce_tile/sce_tile.lef \
		klayout -zz -r flow/scripts/layout_picture.py

picture-eco-routed: build/sce_array_eco/final.def
	DEF=build/sce_array_eco/final.def PNG=doc/images/sce_array_eco_routed.png WIDTH=900 EXTRA_LEF=build/sce_tile/sce_tile.lef \
		klayout -zz -r flow/scripts/layout_picture.py

# tile cells by unit, after synthesis and routed, and the routed tile coloured by unit
picture-tile-units: build/sce_tile/synth.v build/sce_tile/final.def
	NETLIST=build/sce_tile/synth.v klayout -zz -r flow/scripts/tile_units.py
	NETLIST=build/sce_tile/final.def PNG=doc/images/sce_tile_units.png WIDTH=900 klayout -zz -r flow/scripts/tile_units.py

# continuous integration
# The function checks run beside the flow, since mutants take the longest.
# Every step runs even after another fails, and the last line counts them.
CI_FLOW_STEPS := ci-model ci-cases ci-flow ci-early ci-floorplan ci-faults

ci:
	@mkdir -p build/ci
	@rm -f build/ci/*.rc; \
	for step in function-tile function-array function-eco; do \
		( $(MAKE) --no-print-directory ci-$$step > build/ci/$$step.log 2>&1; echo $$? > build/ci/$$step.rc ) & \
	done; \
	passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
		else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	wait; \
	for step in function-tile function-array function-eco; do \
		cat build/ci/$$step.log; \
		if [ "$$(cat build/ci/$$step.rc 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "ci: ci-$$step passed"; \
		else failed=$$((failed + 1)); echo "ci: ci-$$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-model:
	$(PYTHON) -m unittest discover -s model

# The committed cases must be what the generator writes.
ci-cases:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat tests/cases
	test -z "$$(git status --porcelain tests/cases)"

ci-function-tile:
	signoff run signoff/sce_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff-tile

ci-function-array:
	signoff run signoff/sce_array.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff-array

# the ECO's patched sources, under the ECO's configuration
ci-function-eco: build/eco/src/applied
	signoff run signoff/sce_array_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff-eco

ci-flow:
	$(MAKE) stitch-tile

ci-early:
	$(MAKE) early TILE_PLACED=build/sce_tile/stitch.odb TILE_SOURCE=build/sce_tile/stitch.odb

ci-floorplan:
	$(MAKE) check-floorplan TILE_PLACED=build/sce_tile/stitch.odb

# Our own flow and floorplan checks must each fail on a planted fault.
ci-faults:
	signoff run signoff/sce_tile.toml --only faults --out build/ci/signoff-faults

.PHONY: scan-sim xprop-sim

# scan shift simulation
# Both levels are simulated from their placed netlists, and the array's
# chains 0 to 31 run through the tile's own netlist in every tile.
TILE_SCAN_NETLIST := build/sce_tile/scan/$(basename $(notdir $(TILE_PLACED))).v

$(TILE_SCAN_NETLIST): $(TILE_PLACED) flow/scripts/scan_netlist.tcl
	@mkdir -p build/sce_tile/logs
	LEVEL=sce_tile STAGE=$(basename $(notdir $(TILE_PLACED))) $(OPENROAD) flow/scripts/scan_netlist.tcl \
		> build/sce_tile/logs/scan_netlist.log 2>&1 || (tail -20 build/sce_tile/logs/scan_netlist.log; exit 1)

build/sce_array/scan/placed.v: build/sce_array/placed.odb flow/scripts/scan_netlist.tcl
	@mkdir -p build/sce_array/logs
	LEVEL=sce_array STAGE=placed $(OPENROAD) flow/scripts/scan_netlist.tcl \
		> build/sce_array/logs/scan_netlist.log 2>&1 || (tail -20 build/sce_array/logs/scan_netlist.log; exit 1)

scan-sim: $(TILE_SCAN_NETLIST) build/sce_array/scan/placed.v
	$(PYTHON) tb/scan/scan_shift.py sce_tile $(TILE_SCAN_NETLIST)
	$(PYTHON) tb/scan/scan_shift.py sce_array build/sce_array/scan/placed.v --tile $(TILE_SCAN_NETLIST)

# four-state simulation of the array's RTL from an unknown start
XPROP_RTL ?= $(ARRAY_RTL)

xprop-sim:
	@mkdir -p build/sce_array/xprop
	iverilog -g2012 -o build/sce_array/xprop/xprop.vvp -s sce_array_xprop_tb $(XPROP_RTL) \
		tb/xprop/fakeram_256x128.v tb/xprop/sce_array_xprop_tb.sv
	vvp -n build/sce_array/xprop/xprop.vvp

# array back end
# The stages after placement time at SS and FF with the tile's views of
# both corners. TILE_VIEW_DIR names another folder of views for a trial.
ARRAY_CORNERS := flow/scripts/array_corners.tcl $(TILE_VIEWS)

$(eval $(call corner_stage,sce_array,cts,array_cts.tcl,build/sce_array/placed.odb flow/scripts/groups.tcl flow/scripts/early.tcl flow/scripts/hold_chains.tcl $(ARRAY_CORNERS),$(THREADS)))
$(eval $(call corner_stage,sce_array,guides,array_guides.tcl,build/sce_array/cts.odb flow/scripts/array_padding.tcl $(ARRAY_CORNERS),$(THREADS)))
$(eval $(call corner_stage,sce_array,global_route,array_global_route.tcl,build/sce_array/guides.odb flow/scripts/array_padding.tcl flow/scripts/hold_chains.tcl $(ARRAY_CORNERS),$(THREADS)))
# The array's detailed routing and its ECO round run on 12 threads, alone on
# the machine.
ARRAY_ROUTE_THREADS ?= 12
$(eval $(call corner_stage,sce_array,route,array_detail_route.tcl,build/sce_array/global_route.odb $(ARRAY_CORNERS),$(ARRAY_ROUTE_THREADS)))
build/sce_array/extract.sum: flow/scripts/extract.tcl build/sce_array/route.odb FORCE
	$(content)

build/sce_array/route.spef: build/sce_array/extract.sum
	LEVEL=sce_array STAGE=route $(OPENROAD) flow/scripts/extract.tcl > build/sce_array/logs/extract.log 2>&1 \
		|| (tail -20 build/sce_array/logs/extract.log; exit 1)

$(eval $(call corner_stage,sce_array,eco,array_eco.tcl,build/sce_array/route.odb build/sce_array/route.spef flow/scripts/groups.tcl flow/scripts/early.tcl flow/scripts/hold_chains.tcl $(ARRAY_CORNERS),$(ARRAY_ROUTE_THREADS)))
build/sce_array/eco_extract.sum: flow/scripts/extract.tcl build/sce_array/eco.odb FORCE
	$(content)

build/sce_array/eco.spef: build/sce_array/eco_extract.sum
	LEVEL=sce_array STAGE=eco $(OPENROAD) flow/scripts/extract.tcl > build/sce_array/logs/extract_eco.log 2>&1 \
		|| (tail -20 build/sce_array/logs/extract_eco.log; exit 1)

# The last setup and hold misses, by threshold-voltage swaps on the routed
# database; nothing is rerouted.
$(eval $(call corner_stage,sce_array,trim,array_trim.tcl,build/sce_array/eco.odb build/sce_array/eco.spef $(ARRAY_CORNERS),$(THREADS)))
$(eval $(call corner_stage,sce_array,final,array_final.tcl,build/sce_array/trim.odb $(ARRAY_CORNERS),$(THREADS)))

build/sce_array/final.def build/sce_array/final.v: build/sce_array/final.odb ;

# array GDS
# The tile's routed GDS is merged. The kit's SRAM has no GDS, so its cell
# stays empty in the stream.
ARRAY_LEFS := $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(abspath build/sce_tile/sce_tile.lef)
TILE_GDS := build/sce_tile/final.gds

# $(call array_gds,FOLDER): the GDS of the array whose final DEF is in FOLDER,
# the release's or the ECO's
define array_gds
$(1)/klayout.lyt: Makefile
	$$(PYTHON) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $$@ --lef-files $$(ARRAY_LEFS) --reference-dir $$(@D)

$(1)/gds.sum: $(1)/final.def $(1)/klayout.lyt $$(TILE_GDS) FORCE
	$$(content)

$(1)/final.gds: $(1)/gds.sum
	GDS_ALLOW_EMPTY='fakeram_256x128' \
	klayout -zz -rd design_name=sce_array -rd in_def=$(1)/final.def -rd in_files="$$(KIT_GDS) $$(TILE_GDS)" \
		-rd seal_file= -rd out_file=$$@ -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
		-r $$(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1 \
		|| (tail -20 $(1)/logs/gds.log; exit 1)
endef

$(eval $(call array_gds,build/sce_array))

# clock insertion of the array, the tiles' own latency included
# Each corner is timed in a session of its own.
insertion-array: build/sce_array/final.odb
	for corner in SS TT FF; do \
		LEVEL=sce_array CORNERS=$$corner $(OPENROAD) flow/scripts/array_insertion.tcl \
			> build/sce_array/logs/insertion_$$corner.log 2>&1; status=$$?; \
		grep -E "^(corner|tile pins|band flops|SRAM|insertion|PASS|FAIL)" build/sce_array/logs/insertion_$$corner.log; \
		test $$status -eq 0 || exit 1; \
	done

# flat timing across the hierarchy
# Both netlists with every copy's parasitics, against the array on the
# tile's views, one sta session a view and corner. A flat session takes
# about 10 GB.
build/sce_array/final_extract.sum: flow/scripts/extract.tcl build/sce_array/final.odb FORCE
	$(content)

build/sce_array/final.spef: build/sce_array/final_extract.sum
	LEVEL=sce_array STAGE=final $(OPENROAD) flow/scripts/extract.tcl > build/sce_array/logs/extract_final.log 2>&1 \
		|| (tail -20 build/sce_array/logs/extract_final.log; exit 1)

FLAT_INPUTS := flow/scripts/flat_timing.tcl constraints/sce_array.func.sdc build/sce_tile/final.v \
	build/sce_tile/final.spef build/sce_array/final.v build/sce_array/final.spef

FLAT_DIR ?= build/flat

# The flat run reads the registers that the model run's port delays count
# from, and compares, so the model run at each corner goes first.
$(FLAT_DIR)/%/model.slacks: $(FLAT_INPUTS) $(TILE_VIEWS)
	@mkdir -p $(FLAT_DIR)/logs
	FLAT_DIR=$(FLAT_DIR) CORNER=$* VIEW=model sta -no_init -exit -threads $(THREADS) flow/scripts/flat_timing.tcl \
		> $(FLAT_DIR)/logs/model_$*.log 2>&1 || (tail -20 $(FLAT_DIR)/logs/model_$*.log; exit 1)

flat-timing: $(FLAT_DIR)/SS/model.slacks $(FLAT_DIR)/TT/model.slacks $(FLAT_DIR)/FF/model.slacks
	failed=0; \
	for corner in SS TT FF; do \
		FLAT_DIR=$(FLAT_DIR) CORNER=$$corner VIEW=flat sta -no_init -exit -threads $(THREADS) flow/scripts/flat_timing.tcl \
			> $(FLAT_DIR)/logs/flat_$$corner.log 2>&1 || failed=1; \
		grep -E "^(corner|PASS|FAIL [0-9]|Error)" $(FLAT_DIR)/logs/flat_$$corner.log; \
	done; \
	test $$failed -eq 0

cts-array: build/sce_array/cts.odb
global-route-array: build/sce_array/global_route.odb
route-array: build/sce_array/route.odb
eco-array: build/sce_array/eco.odb
trim-array: build/sce_array/trim.odb
final-array: build/sce_array/final.odb
gds-array: build/sce_array/final.gds build/sce_array/final.spef

.PHONY: cts-array global-route-array route-array eco-array trim-array final-array gds-array insertion-array flat-timing picture-array-routed picture-eco-routed

# array abstract for the chip
# Written as the tile's are, one corner a session, from the routed array and
# its extracted parasitics with the tile's views of that corner.
ARRAY_VIEWS := build/sce_array/sce_array.lef build/sce_array/sce_array_SS.lib build/sce_array/sce_array_TT.lib \
	build/sce_array/sce_array_FF.lib

build/sce_array/abstract.sum: flow/scripts/array_abstract.tcl flow/scripts/view_derate.tcl constraints/sce_array.func.sdc \
	flow/scripts/open.tcl build/sce_array/final.odb build/sce_array/final.spef $(TILE_VIEWS) FORCE
	$(content)

$(ARRAY_VIEWS) &: build/sce_array/abstract.sum
	@mkdir -p build/sce_array/logs
	for corner in SS TT FF; do \
		LEVEL=sce_array CORNER=$$corner SPEF=build/sce_array/final.spef $(OPENROAD) flow/scripts/array_abstract.tcl \
			> build/sce_array/logs/abstract_$$corner.log 2>&1 || { tail -20 build/sce_array/logs/abstract_$$corner.log; exit 1; }; \
	done

abstract-array: $(ARRAY_VIEWS)

# worst setup, hold and clock-to-output of each port group in the views
port-arcs: $(filter %.lib,$(ARRAY_VIEWS))
	@mkdir -p build/sce_array/reports
	$(PYTHON) flow/scripts/port_arcs.py $^ --output build/sce_array/reports/port_arcs.txt

.PHONY: abstract-array
.PHONY: port-arcs

# hand-off for chip integration
# ASAP7 has one set of RC rules, so each level's one SPEF serves SS, TT and
# FF. The array's per-corner insertion SPEFs differ from it only in date.
# The hand-off of release 1.1 takes the array from the ECO's folder, and
# handoff-1.0 collects the release 1.0 set.
HANDOFF := build/handoff
HANDOFF_10 := build/handoff-1.0
HANDOFF_IMAGES := tests/cases/aes128_enc.ucode.hex $(sort $(wildcard tests/cases/aria*.ucode.hex))

# $(call handoff_copy,SET,COPY,SOURCE)
define handoff_copy
$$(HANDOFF$(1))/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF$(1)_COPIES += $(2)=$(3)
endef

# $(call handoff_set,SET,ARRAY_FOLDER)
define handoff_set
$(foreach level,sce_tile sce_array, \
	$(foreach kind,gds v spef,$(eval $(call handoff_copy,$(1),$(level)/$(level).$(kind),$(if $(filter sce_array,$(level)),$(2),build/sce_tile)/final.$(kind)))) \
	$(foreach view,.lef _SS.lib _TT.lib _FF.lib,$(eval $(call handoff_copy,$(1),$(level)/$(level)$(view),$(if $(filter sce_array,$(level)),$(2),build/sce_tile)/$(level)$(view)))) \
	$(foreach sdc,$(wildcard constraints/$(level).*.sdc),$(eval $(call handoff_copy,$(1),$(level)/$(notdir $(sdc)),$(sdc)))))
$(foreach image,$(HANDOFF_IMAGES),$(eval $(call handoff_copy,$(1),microcode/$(notdir $(image)),$(image))))
endef

$(eval $(call handoff_set,,build/sce_array_eco))
$(eval $(call handoff_set,_10,build/sce_array))

# The manifest is written on every run, since the commit and the state of the
# checkout that it records have no file date for make to follow.
$(HANDOFF)/MANIFEST: flow/scripts/handoff.py $(foreach copy,$(HANDOFF_COPIES),$(HANDOFF)/$(firstword $(subst =, ,$(copy)))) FORCE
	$(PYTHON) flow/scripts/handoff.py $(HANDOFF) $(HANDOFF_COPIES)

$(HANDOFF_10)/MANIFEST: flow/scripts/handoff.py $(foreach copy,$(HANDOFF_10_COPIES),$(HANDOFF_10)/$(firstword $(subst =, ,$(copy)))) FORCE
	$(PYTHON) flow/scripts/handoff.py $(HANDOFF_10) $(HANDOFF_10_COPIES)

# The array's LEF pins of release 1.1 must equal release 1.0's.
handoff: $(HANDOFF)/MANIFEST flow/scripts/check_lef_pins.py flow/scripts/check_manifest.py build/sce_tile/final.def \
	build/sce_array_eco/final.def build/sce_array/final.def
	$(PYTHON) flow/scripts/check_lef_pins.py $(HANDOFF)/sce_tile/sce_tile.lef build/sce_tile/final.def
	$(PYTHON) flow/scripts/check_lef_pins.py $(HANDOFF)/sce_array/sce_array.lef build/sce_array_eco/final.def
	$(PYTHON) flow/scripts/check_lef_pins.py $(HANDOFF)/sce_array/sce_array.lef build/sce_array/final.def
	$(PYTHON) flow/scripts/check_manifest.py $(HANDOFF)

handoff-1.0: $(HANDOFF_10)/MANIFEST flow/scripts/check_lef_pins.py flow/scripts/check_manifest.py build/sce_tile/final.def \
	build/sce_array/final.def
	$(PYTHON) flow/scripts/check_lef_pins.py $(HANDOFF_10)/sce_tile/sce_tile.lef build/sce_tile/final.def
	$(PYTHON) flow/scripts/check_lef_pins.py $(HANDOFF_10)/sce_array/sce_array.lef build/sce_array/final.def
	$(PYTHON) flow/scripts/check_manifest.py $(HANDOFF_10)

.PHONY: handoff handoff-1.0

# functional ECO of release 1.1
# The released RTL and bench stay as they are. The ECO's changes to them are
# one patch, applied to a copy under build/, which the ECO's synthesis, its
# bench and its sign-off configuration read.
ECO_PATCH := eco/release-1.1.patch
ECO_SOURCES := build/eco/src
ECO_TREE := $(ARRAY_RTL) $(sort $(wildcard tb/*.sv tb/*/*))

build/eco/sources.sum: $(ECO_PATCH) $(ECO_TREE) FORCE
	$(content)

$(ECO_SOURCES)/applied: build/eco/sources.sum
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)
	patch -p1 -s -d $(ECO_SOURCES) < $(ECO_PATCH)
	touch $@

eco-sources: $(ECO_SOURCES)/applied

ECO_RTL = $(patsubst %,$(ECO_SOURCES)/%,$(ARRAY_RTL))

# synthesis of the patched RTL with the release's script and settings
build/sce_array_eco/synth.sum: $(ECO_SOURCES)/applied constraints/sce_array.func.sdc flow/sce_array/config.mk \
	flow/sce_array_eco/config.mk flow/scripts/synth.tcl flow/dont_use.mk FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(filter-out FORCE $(ECO_SOURCES)/applied,$^) $(ECO_RTL) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

build/sce_array_eco/synth.v: build/sce_array_eco/synth.sum
	rm -rf build/sce_array_eco/orfs
	mkdir -p build/sce_array_eco/logs
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(abspath flow/sce_array_eco/config.mk) \
		WORK_HOME=$(abspath build/sce_array_eco/orfs) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
		$(abspath build/sce_array_eco/orfs/results/asap7/sce_array/base/1_2_yosys.v) > build/sce_array_eco/logs/synth.log 2>&1 \
		|| (tail -20 build/sce_array_eco/logs/synth.log; exit 1)
	cp build/sce_array_eco/orfs/results/asap7/sce_array/base/1_2_yosys.v $@
	cp build/sce_array_eco/orfs/reports/asap7/sce_array/base/synth_stat.txt build/sce_array_eco/synth_stat.txt

synth-eco: build/sce_array_eco/synth.v

# cones of the ECO
# The patched netlist names a few released registers otherwise: a column
# port's landing flag now also drives a port of its own, and the interrupt
# bits became buses.
ECO_RENAMES := $(foreach column,0 1 2 3,g_column[$(column)].u_column_port/landed_out=g_column[$(column)].u_column_port/landed_valid) \
	u_control_regs.irq_enable[0]=u_control_regs.irq_enable u_control_regs.irq_status[0]=u_control_regs.irq_status

build/sce_array_eco/eco_edits.tcl: flow/scripts/eco_cones.py build/sce_array/synth.v build/sce_array_eco/synth.v
	$(PYTHON) flow/scripts/eco_cones.py build/sce_array/synth.v build/sce_array_eco/synth.v \
		--liberty $(PLATFORM_DIR)/lib/NLDM $(foreach rename,$(ECO_RENAMES),--rename '$(rename)') \
		--output build/sce_array_eco/eco_cones.json --edits $@ | tee build/sce_array_eco/logs/eco_cones.log

# The ECO's stages run the array's scripts in a workspace of their own, in
# which build/sce_array is the ECO's folder and build/released the
# release's, so that every script reads and writes the ECO's databases.
# The workspace holds only links, so a stage needs it to exist but does not
# run again when it is laid anew (a bench-only change of the patch does that).
ECO_WORK := build/eco/array

$(ECO_WORK)/ready: $(ECO_SOURCES)/applied
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK)/build build/sce_array_eco/logs
	ln -s $(CURDIR)/constraints $(CURDIR)/flow $(CURDIR)/model $(CURDIR)/tests $(ECO_WORK)/
	ln -s $(CURDIR)/$(ECO_SOURCES)/rtl $(CURDIR)/$(ECO_SOURCES)/tb $(ECO_WORK)/
	ln -s $(CURDIR)/build/sce_array_eco $(ECO_WORK)/build/sce_array
	ln -s $(CURDIR)/build/sce_array $(ECO_WORK)/build/released
	ln -s $(CURDIR)/build/sce_tile $(ECO_WORK)/build/sce_tile
	touch $@

ECO_STAGE_INPUTS := flow/scripts/array_corners.tcl flow/scripts/corners.tcl flow/scripts/open.tcl \
	constraints/sce_array.func.sdc $(TILE_VIEWS)

build/sce_array_eco/functional.sum: flow/scripts/array_functional_eco.tcl flow/scripts/early.tcl flow/scripts/groups.tcl \
	flow/scripts/hold_chains.tcl flow/scripts/eco_skew.tcl build/sce_array/final.odb build/sce_array/final.spef build/sce_array_eco/eco_edits.tcl \
	$(ECO_STAGE_INPUTS) FORCE
	$(content)

build/sce_array_eco/functional.odb: build/sce_array_eco/functional.sum | $(ECO_WORK)/ready
	cd $(ECO_WORK) && LEVEL=sce_array openroad -exit -no_init -threads $(ARRAY_ROUTE_THREADS) \
		flow/scripts/array_functional_eco.tcl > build/sce_array/logs/functional.log 2>&1 \
		|| (tail -20 build/sce_array/logs/functional.log; exit 1)

build/sce_array_eco/functional_extract.sum: flow/scripts/extract.tcl build/sce_array_eco/functional.odb FORCE
	$(content)

build/sce_array_eco/functional.spef: build/sce_array_eco/functional_extract.sum
	cd $(ECO_WORK) && LEVEL=sce_array STAGE=functional $(OPENROAD) flow/scripts/extract.tcl \
		> build/sce_array/logs/extract_functional.log 2>&1 || (tail -20 build/sce_array/logs/extract_functional.log; exit 1)

# The trim stage's swaps run first on the routed ECO (pretrim). A clock-gate
# enable that they leave short of setup then gets clock buffers, and each
# hold miss delay cells, and only their nets are routed again; the trim
# stage then runs again on the result, and keeps hold where it finds it.
build/sce_array_eco/pretrim.sum: flow/scripts/array_trim.tcl build/sce_array_eco/functional.odb \
	build/sce_array_eco/functional.spef $(ECO_STAGE_INPUTS) FORCE
	$(content)

build/sce_array_eco/pretrim.odb: build/sce_array_eco/pretrim.sum
	cd $(ECO_WORK) && LEVEL=sce_array TRIM_FROM=functional $(OPENROAD) flow/scripts/array_trim.tcl \
		> build/sce_array/logs/pretrim.log 2>&1 || (tail -20 build/sce_array/logs/pretrim.log; exit 1)
	mv build/sce_array_eco/trim.odb $@

build/sce_array_eco/hold.sum: flow/scripts/array_eco_hold.tcl flow/scripts/eco_skew.tcl flow/scripts/early.tcl \
	build/sce_array_eco/pretrim.odb build/sce_array_eco/functional.spef $(ECO_STAGE_INPUTS) FORCE
	$(content)

build/sce_array_eco/hold.odb: build/sce_array_eco/hold.sum
	cd $(ECO_WORK) && LEVEL=sce_array openroad -exit -no_init -threads $(ARRAY_ROUTE_THREADS) \
		flow/scripts/array_eco_hold.tcl > build/sce_array/logs/hold.log 2>&1 \
		|| (tail -20 build/sce_array/logs/hold.log; exit 1)

build/sce_array_eco/hold_extract.sum: flow/scripts/extract.tcl build/sce_array_eco/hold.odb FORCE
	$(content)

build/sce_array_eco/hold.spef: build/sce_array_eco/hold_extract.sum
	cd $(ECO_WORK) && LEVEL=sce_array STAGE=hold $(OPENROAD) flow/scripts/extract.tcl \
		> build/sce_array/logs/extract_hold.log 2>&1 || (tail -20 build/sce_array/logs/extract_hold.log; exit 1)

build/sce_array_eco/trim.sum: flow/scripts/array_trim.tcl build/sce_array_eco/hold.odb \
	build/sce_array_eco/hold.spef $(ECO_STAGE_INPUTS) FORCE
	$(content)

build/sce_array_eco/trim.odb: build/sce_array_eco/trim.sum
	cd $(ECO_WORK) && LEVEL=sce_array TRIM_FROM=hold $(OPENROAD) flow/scripts/array_trim.tcl \
		> build/sce_array/logs/trim.log 2>&1 || (tail -20 build/sce_array/logs/trim.log; exit 1)

build/sce_array_eco/final.sum: flow/scripts/array_final.tcl build/sce_array_eco/trim.odb $(ECO_STAGE_INPUTS) FORCE
	$(content)

build/sce_array_eco/final.odb: build/sce_array_eco/final.sum
	cd $(ECO_WORK) && LEVEL=sce_array $(OPENROAD) flow/scripts/array_final.tcl \
		> build/sce_array/logs/final.log 2>&1 || (tail -20 build/sce_array/logs/final.log; exit 1)

build/sce_array_eco/final.def build/sce_array_eco/final.v: build/sce_array_eco/final.odb ;

$(eval $(call array_gds,build/sce_array_eco))

# checks and views of the ECO's database
# Each runs the release's script in the ECO's workspace, on the ECO's final
# database and its extraction.
build/sce_array_eco/final_extract.sum: flow/scripts/extract.tcl build/sce_array_eco/final.odb FORCE
	$(content)

build/sce_array_eco/final.spef: build/sce_array_eco/final_extract.sum
	cd $(ECO_WORK) && LEVEL=sce_array STAGE=final $(OPENROAD) flow/scripts/extract.tcl \
		> build/sce_array/logs/extract_final.log 2>&1 || (tail -20 build/sce_array/logs/extract_final.log; exit 1)

ECO_VIEWS := build/sce_array_eco/sce_array.lef build/sce_array_eco/sce_array_SS.lib build/sce_array_eco/sce_array_TT.lib \
	build/sce_array_eco/sce_array_FF.lib

build/sce_array_eco/abstract.sum: flow/scripts/array_abstract.tcl flow/scripts/view_derate.tcl constraints/sce_array.func.sdc \
	flow/scripts/open.tcl build/sce_array_eco/final.odb build/sce_array_eco/final.spef $(TILE_VIEWS) FORCE
	$(content)

$(ECO_VIEWS) &: build/sce_array_eco/abstract.sum
	for corner in SS TT FF; do \
		(cd $(ECO_WORK) && LEVEL=sce_array CORNER=$$corner SPEF=build/sce_array/final.spef $(OPENROAD) flow/scripts/array_abstract.tcl \
			> build/sce_array/logs/abstract_$$corner.log 2>&1) || { tail -20 build/sce_array_eco/logs/abstract_$$corner.log; exit 1; }; \
	done

abstract-eco: $(ECO_VIEWS)

# worst port arcs of the ECO's views, and every arc that moved from release
# 1.0's views by more than 1 ps
port-arcs-eco: $(filter %.lib,$(ECO_VIEWS)) $(filter %.lib,$(ARRAY_VIEWS))
	@mkdir -p build/sce_array_eco/reports
	$(PYTHON) flow/scripts/port_arcs.py $(filter %.lib,$(ECO_VIEWS)) --against $(filter %.lib,$(ARRAY_VIEWS)) \
		--output build/sce_array_eco/reports/port_arcs.txt

insertion-eco: build/sce_array_eco/final.odb
	for corner in SS TT FF; do \
		(cd $(ECO_WORK) && LEVEL=sce_array CORNERS=$$corner $(OPENROAD) flow/scripts/array_insertion.tcl \
			> build/sce_array/logs/insertion_$$corner.log 2>&1); status=$$?; \
		grep -E "^(corner|tile pins|band flops|SRAM|insertion|PASS|FAIL)" build/sce_array_eco/logs/insertion_$$corner.log; \
		test $$status -eq 0 || exit 1; \
	done

flat-timing-eco: build/sce_array_eco/final.v build/sce_array_eco/final.spef build/sce_tile/final.v build/sce_tile/final.spef $(TILE_VIEWS)
	failed=0; \
	for view in model flat; do \
		for corner in SS TT FF; do \
			mkdir -p $(ECO_WORK)/build/flat/logs; \
			(cd $(ECO_WORK) && FLAT_DIR=build/flat CORNER=$$corner VIEW=$$view sta -no_init -exit -threads $(THREADS) \
				flow/scripts/flat_timing.tcl > build/flat/logs/$${view}_$$corner.log 2>&1) || failed=1; \
			test $$view = model || grep -E "^(corner|PASS|FAIL [0-9]|Error)" $(ECO_WORK)/build/flat/logs/flat_$$corner.log; \
		done; \
	done; \
	test $$failed -eq 0

# The ECO keeps the release's floorplan, whose band rows were sized from the
# release's scan database.
check-final-eco: build/sce_array_eco/final.odb build/sce_array/scan.odb
	cd $(ECO_WORK) && LEVEL=sce_array STAGE=final SCAN_DB=build/released/scan.odb $(OPENROAD) flow/scripts/check_floorplan.tcl

build/sce_array_eco/scan/final.v: build/sce_array_eco/final.odb flow/scripts/scan_netlist.tcl
	cd $(ECO_WORK) && LEVEL=sce_array STAGE=final $(OPENROAD) flow/scripts/scan_netlist.tcl \
		> build/sce_array/logs/scan_netlist.log 2>&1 || (tail -20 build/sce_array/logs/scan_netlist.log; exit 1)

scan-sim-eco: $(TILE_SCAN_NETLIST) build/sce_array_eco/scan/final.v
	$(PYTHON) tb/scan/scan_shift.py sce_array build/sce_array_eco/scan/final.v --tile $(TILE_SCAN_NETLIST)

xprop-sim-eco: $(ECO_SOURCES)/applied
	@mkdir -p build/sce_array_eco/xprop
	iverilog -g2012 -o build/sce_array_eco/xprop/xprop.vvp -s sce_array_xprop_tb $(ECO_RTL) \
		$(ECO_SOURCES)/tb/xprop/fakeram_256x128.v $(ECO_SOURCES)/tb/xprop/sce_array_xprop_tb.sv
	vvp -n build/sce_array_eco/xprop/xprop.vvp

signoff-eco: build/sce_array_eco/final.gds
	signoff run signoff/sce_array_eco.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/sce_array_eco

# Timing at the descriptor entries' clock-gate enables (design review, R25),
# on the ECO's final database with the sign-off run's extraction, at SS and
# at FF, one corner a session.
entry-gates-eco: build/sce_array_eco/final.odb
	for corner in SS FF; do \
		(cd $(ECO_WORK) && LEVEL=sce_array CORNERS=$$corner SIGNOFF_OUT=$(CURDIR)/build/signoff/sce_array_eco \
			$(OPENROAD) flow/scripts/eco_entry_gates.tcl > build/sce_array/logs/entry_gates_$$corner.log 2>&1); status=$$?; \
		grep -E "FLW-028" build/sce_array_eco/logs/entry_gates_$$corner.log; \
		test $$status -eq 0 || exit 1; \
	done

.PHONY: eco-frozen-table entry-gates-eco abstract-eco port-arcs-eco insertion-eco flat-timing-eco check-final-eco scan-sim-eco xprop-sim-eco signoff-eco

# The ECO's [frozen] exceptions, written from its record of the edits and
# committed with the sign-off configuration.
eco-frozen-table: build/sce_array_eco/hold.odb flow/scripts/eco_frozen.py
	$(PYTHON) flow/scripts/eco_frozen.py build/sce_array_eco/eco_cones.json build/sce_array_eco/eco_removed.txt \
		signoff/sce_array_eco.frozen.toml --skewed build/sce_array_eco/eco_skewed.txt \
		--skewed build/sce_array_eco/eco_skewed_hold.txt

eco-edits: build/sce_array_eco/eco_edits.tcl
functional-eco: build/sce_array_eco/functional.odb
hold-eco: build/sce_array_eco/hold.odb
final-eco: build/sce_array_eco/final.odb
gds-eco: build/sce_array_eco/final.gds

.PHONY: eco-sources synth-eco eco-edits functional-eco hold-eco final-eco gds-eco

# sign-off
# Both levels are built to GDS from the committed sources, ECOs included,
# the sign-off command runs on each with --record, and then our own scripts.
# The array's synthesis runs beside the tile's flow. Once the tile is built,
# its sign-off run and the scripts that need no routed array run beside the
# array's flow. Every step runs even after another fails, each into a log
# of its own, and the last line counts them.
# The array's sign-off run reads the tile's report for its levels check, so
# it starts only once the tile's run has ended. Started together, with the
# array's GDS already built, the tile's run emptied its folder just as the
# array's began, and levels failed (run record release-1.0).
SIGNOFF_BUILD_STEPS := signoff-builds
SIGNOFF_TILE_STEPS := signoff-tile clock-latency-tile check-floorplan check-final-tile xprop-sim
SIGNOFF_ARRAY_BUILD_STEPS := gds-array
SIGNOFF_ARRAY_STEPS := signoff-array insertion-array flat-timing check-floorplan-array check-final-array scan-sim
# The functional ECO of release 1.1 starts from the release's final database
# as soon as the array's build has made it and its extraction, beside the
# array's own checks, which read the release's files only; the ECO's checks
# follow its layout.
SIGNOFF_ECO_STEPS := gds-eco signoff-eco entry-gates-eco insertion-eco flat-timing-eco check-final-eco scan-sim-eco xprop-sim-eco
# The views and both hand-off sets come last, once every level is through.
SIGNOFF_HANDOFF_STEPS := abstract-array abstract-eco port-arcs-eco handoff handoff-1.0
SIGNOFF_LOGS := build/signoff/steps

# The tile's run shares the machine with the array's flow, the array's run
# with the ECO's layout, and the ECO's run has it to itself.
TILE_SIGNOFF_JOBS ?= 3
ARRAY_SIGNOFF_JOBS ?= 3
SIGNOFF_JOBS ?= 13

signoff-builds:
	$(MAKE) --no-print-directory -j 2 build/sce_tile/final.gds build/sce_array/synth.v

define signoff_steps
for step in $(1); do \
	echo "signoff: $$step started $$(date -u +%H:%M)"; \
	if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then result=passed; \
	else result=FAILED; fi; \
	echo "signoff: $$step $$result $$(date -u +%H:%M), log $(SIGNOFF_LOGS)/$$step.log" | tee $(SIGNOFF_LOGS)/$$step.result; \
done
endef

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.result
	@$(call signoff_steps,$(SIGNOFF_BUILD_STEPS))
	@( $(call signoff_steps,$(SIGNOFF_TILE_STEPS)) ) & \
	$(call signoff_steps,$(SIGNOFF_ARRAY_BUILD_STEPS)); \
	while [ ! -f $(SIGNOFF_LOGS)/signoff-tile.result ]; do sleep 10; done; \
	( $(call signoff_steps,$(SIGNOFF_ARRAY_STEPS)) ) & \
	$(call signoff_steps,$(SIGNOFF_ECO_STEPS)); \
	wait; \
	$(call signoff_steps,$(SIGNOFF_HANDOFF_STEPS)); \
	passed=$$(grep -l " passed " $(SIGNOFF_LOGS)/*.result | wc -l); \
	failed=$$(grep -l " FAILED " $(SIGNOFF_LOGS)/*.result | wc -l); \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(SIGNOFF_BUILD_STEPS) $(SIGNOFF_TILE_STEPS) $(SIGNOFF_ARRAY_BUILD_STEPS) $(SIGNOFF_ARRAY_STEPS) $(SIGNOFF_ECO_STEPS) $(SIGNOFF_HANDOFF_STEPS)) ]

signoff-tile: build/sce_tile/final.gds
	signoff run signoff/sce_tile.toml --record -j $(TILE_SIGNOFF_JOBS) --out build/signoff/sce_tile

signoff-array: build/sce_array/final.gds
	signoff run signoff/sce_array.toml --record -j $(ARRAY_SIGNOFF_JOBS) --out build/signoff/sce_array

.PHONY: signoff signoff-builds signoff-tile signoff-array
