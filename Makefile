# ==============================================================================
# Makefile : whitchurch_fdc from RTL to placed database and sign-off
# ==============================================================================

CORES        ?= 8
SIGNOFF_CORES ?= 7
SIGNOFF_ARGS ?=
CONFIG       := signoff/whitchurch_fdc.toml
FLOW_DIR     ?= $(CURDIR)/build/flow
STAMPS       ?= build/stamps
export STAMPS
RESULTS      := $(FLOW_DIR)/results/ihp-sg13g2/whitchurch_fdc/base
ECO_RESULTS  := $(FLOW_DIR)/results/ihp-sg13g2/whitchurch_fdc/eco
ECO_LOGS     := $(FLOW_DIR)/logs/ihp-sg13g2/whitchurch_fdc/eco
ECO_CONFIG   := signoff/whitchurch_fdc_eco.toml
ECO1_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/whitchurch_fdc/eco_round1
ECO1_LOGS    := $(FLOW_DIR)/logs/ihp-sg13g2/whitchurch_fdc/eco_round1
ECO1_CONFIG  := signoff/whitchurch_fdc_eco_round1.toml
STAGE        := scripts/stage.sh
FLOW         := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
                FLOW_VARIANT=base NUM_CORES=$(CORES)

RTL          := $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS := $(RTL) constraints/func.sdc flow/config.mk
PLAN_INPUTS  := $(addprefix flow/hooks/,fastroute.tcl floorplan.tcl geometry.tcl \
                global_place_post.tcl macros.tcl outline.tcl pdn.tcl pins.tcl \
                place_repair.tcl read_registers.tcl rebuffer_chains.tcl regions.tcl \
                resize_pre.tcl scan_stitch.tcl tapcell.tcl tracks.tcl)
CTS_INPUTS   := flow/backend.mk flow/hooks/cts_sram_detach.tcl flow/hooks/cts_repair.tcl \
                flow/hooks/cts_rebalance.tcl
BACKEND      := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/backend.mk WORK_HOME=$(FLOW_DIR) \
                FLOW_VARIANT=base NUM_CORES=$(CORES)
ECO_BACKEND  := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/backend.mk WORK_HOME=$(FLOW_DIR) \
                FLOW_VARIANT=eco NUM_CORES=$(CORES)
ECO1_BACKEND := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/backend.mk WORK_HOME=$(FLOW_DIR) \
                FLOW_VARIANT=eco_round1 NUM_CORES=$(CORES)

# Routed checks read FINAL, the base's results or the ECO revision's.
FINAL        ?= $(RESULTS)
CHECKS_OUT   ?= build/checks/base

.PHONY: all cases bench bench-eco function formal synth floorplan place cts grt route finish close eco eco-caps signoff-eco eco-round1 signoff-eco-round1 early check-floorplan picture ci clean \
        check-routed scan-flush scan-flush-placed four-state four-state-netlist topmetal2 feed-points layout-checks checks-fail handoff handoff-eco signoff picture-routed decap-cap \
        fill fill-eco fill-eco-round1 fill-layout-base fill-layout-eco fill-layout-eco-round1 fill-timing density-windows droop

all: place check-floorplan early

# ------------------------------------------------------------------------------
# Reference model and bench
# ------------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The bench at the ECO revision's 7.25 ns period
bench-eco:
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/bench_eco

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# The mutant proofs run their check tasks too, each of which must fail on
# its bad input (expect fail), so a proof that has gone vacuous shows here.
formal:
	mkdir -p build/formal
	cd formal/delay_acc && sby -f -d $(CURDIR)/build/formal/delay_acc delay_acc.sby
	cd formal/apply_compare && sby -f -d $(CURDIR)/build/formal/apply_compare apply_compare.sby
	cd formal/apply_target && sby -f -j $(CORES) --prefix $(CURDIR)/build/formal/apply_target apply_target.sby
	cd formal/read_sched_inputs && sby -f -j $(CORES) --prefix $(CURDIR)/build/formal/read_sched_inputs read_sched_inputs.sby
	cd formal/read_fetch && sby -f -j $(CORES) --prefix $(CURDIR)/build/formal/read_fetch read_fetch.sby
	cd formal/read_pending && sby -f -j $(CORES) --prefix $(CURDIR)/build/formal/read_pending read_pending.sby

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

# Each stage after synthesis calls the flow's do- target, which skips the
# flow's own date checks: the stage runner alone decides what is stale.
synth:
	$(STAGE) synth "" "$(SYNTH_INPUTS)" "$(RESULTS)/1_*" $(FLOW) synth

floorplan: synth
	$(STAGE) floorplan synth "$(PLAN_INPUTS)" "$(RESULTS)/2_*" $(FLOW) do-floorplan

place: floorplan
	$(STAGE) place floorplan "" "$(RESULTS)/3_*" $(FLOW) do-place

cts: place
	$(STAGE) cts place "$(CTS_INPUTS)" "$(RESULTS)/4_*" $(BACKEND) do-cts

grt: cts
	$(STAGE) grt cts "" "$(RESULTS)/5_1_*" $(BACKEND) do-grt

route: grt
	$(STAGE) route grt "flow/hooks/decap.tcl flow/hooks/droop_tiles.tcl" "$(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*" $(BACKEND) \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The finish stage repairs slew, load and timing on the extracted wires of
# the routed database (flow/hooks/post_route_repair.tcl), then runs one
# timing round (flow/hooks/timing_round.tcl) on the wires extracted after
# that repair, and writes the final report and the GDS.
LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/whitchurch_fdc/base
EXTRACT := openroad -no_init -exit -threads $(CORES) flow/hooks/extract_corners.tcl
FINISH_INPUTS := flow/hooks/extract_corners.tcl flow/hooks/post_route_repair.tcl \
                 flow/hooks/rebuffer_chains.tcl flow/hooks/reroute.tcl flow/hooks/timing_round.tcl

finish: route
	$(STAGE) finish route "$(FINISH_INPUTS)" "$(RESULTS)/6_*" sh -c ' \
	    $(BACKEND) do-6_1_fill do-6_1_fill.sdc && \
	    FDC_EXTRACT_ODB=$(RESULTS)/6_1_fill.odb FDC_EXTRACT_STEM=$(RESULTS)/6_0_routed \
	        openroad -no_init -exit -threads $(CORES) flow/hooks/extract_corners.tcl > $(LOGS)/6_0_extract.log && \
	    FDC_REPAIR_ODB=$(RESULTS)/6_1_fill.odb FDC_REPAIR_SDC=$(RESULTS)/6_1_fill.sdc \
	    FDC_REPAIR_SPEF=slow=$(RESULTS)/6_0_routed_slow.spef,fast=$(RESULTS)/6_0_routed_fast.spef \
	        openroad -no_init -exit -threads $(CORES) flow/hooks/post_route_repair.tcl \
	        > $(LOGS)/6_0_post_route_repair.log && \
	    FDC_EXTRACT_ODB=$(RESULTS)/6_1_fill.odb FDC_EXTRACT_STEM=$(RESULTS)/6_0_repaired \
	        openroad -no_init -exit -threads $(CORES) flow/hooks/extract_corners.tcl > $(LOGS)/6_0_extract_repaired.log && \
	    FDC_ROUND_START=$(RESULTS)/6_1_fill.odb FDC_ROUND_OUT=$(RESULTS) FDC_ROUND_SETUP=0.1 \
	    FDC_ROUND_SPEF=slow=$(RESULTS)/6_0_repaired_slow.spef,fast=$(RESULTS)/6_0_repaired_fast.spef \
	        openroad -no_init -exit -threads $(CORES) flow/hooks/timing_round.tcl > $(LOGS)/6_0_timing_round.log && \
	    $(BACKEND) do-6_final.sdc do-6_report do-gds'

# A second round at 7.5 ns on the wires extracted after the first closes
# the base: the first round's own changes, timed on Steiner estimates, left
# two nets 3% over the load limit once routed (run 17). It rewrites the
# finish stage's final files, so its stamp names the parasitics it reads.
close: finish
	$(STAGE) close finish "" "$(RESULTS)/6_0_closing_*" sh -c ' \
	    FDC_EXTRACT_ODB=$(RESULTS)/6_final.odb FDC_EXTRACT_STEM=$(RESULTS)/6_0_closing \
	        $(EXTRACT) > $(LOGS)/6_0_extract_closing.log && \
	    FDC_ROUND_START=$(RESULTS)/6_final.odb FDC_ROUND_OUT=$(RESULTS) FDC_ROUND_SETUP=0.1 \
	    FDC_ROUND_SPEF=slow=$(RESULTS)/6_0_closing_slow.spef,fast=$(RESULTS)/6_0_closing_fast.spef \
	        openroad -no_init -exit -threads $(CORES) flow/hooks/timing_round.tcl > $(LOGS)/6_0_closing_round.log && \
	    $(BACKEND) do-6_report do-gds'

# ------------------------------------------------------------------------------
# Density fill
# ------------------------------------------------------------------------------

# Each revision's GDS is filled to the kit's density rules in its top cell
# (scripts/fill.py, one layer a process), clear of the clock nets and of the
# nets within 0.5 ns of setup at 7.25 ns (scripts/fill_keepaway.tcl). The
# database holds no fill. The filled wires are then extracted with the fill
# as grounded metal for the own timing check (fill-timing). $(1) results
# folder, $(2) FDC_KEEPAWAY_SPEF=... where the nets are chosen, or nothing
# where the base's list is read.
FILL_LAYERS := Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_INPUTS := scripts/fill.py scripts/fill_keepaway.tcl flow/hooks/extract_corners.tcl
KLAYOUT     := klayout -b -r scripts/fill.py

# The ECO fills also read the base's list of nets kept clear. It is named
# by its path inside the checkout, so that a stamp does not depend on
# where the checkout lies.
KEEPAWAY_NETS := $(patsubst $(CURDIR)/%,%,$(RESULTS))/6_2_keepaway_nets.txt

define fill_layout
	FDC_KEEPAWAY_ODB=$(1)/6_final.odb FDC_KEEPAWAY_NETS=$(RESULTS)/6_2_keepaway_nets.txt $(2) \
	FDC_KEEPAWAY_OUT=$(1)/6_2_keepaway.txt \
	    openroad -no_init -exit -threads 1 scripts/fill_keepaway.tcl > $(1)/6_2_keepaway.log
	status=0; pids=""; \
	for layer in $(FILL_LAYERS); do \
	    $(KLAYOUT) -rd input=$(1)/6_final.gds -rd layers=$$layer -rd keepaway=$(1)/6_2_keepaway.txt \
	        -rd boxes=$(1)/6_2_fill_$$layer.txt > $(1)/6_2_fill_$$layer.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status
	cat $(foreach layer,$(FILL_LAYERS),$(1)/6_2_fill_$(layer).txt) > $(1)/6_2_fill.txt
	grep -h '% of the die' $(foreach layer,$(FILL_LAYERS),$(1)/6_2_fill_$(layer).log)
	$(KLAYOUT) -rd input=$(1)/6_final.gds -rd merge=$(1)/6_2_fill.txt -rd output=$(1)/6_filled.gds \
	    > $(1)/6_2_merge.log
	FDC_EXTRACT_ODB=$(1)/6_final.odb FDC_EXTRACT_STEM=$(1)/6_2_filled FDC_EXTRACT_FILL=$(1)/6_2_fill.txt \
	    $(EXTRACT) > $(1)/6_2_extract_filled.log
endef

# The base chooses the nets to keep clear on its own wires without fill.
fill: close
	$(STAGE) fill close "$(FILL_INPUTS)" "$(RESULTS)/6_2_* $(RESULTS)/6_filled.gds" \
	    $(MAKE) --no-print-directory fill-layout-base

fill-layout-base:
	FDC_EXTRACT_ODB=$(RESULTS)/6_final.odb FDC_EXTRACT_STEM=$(RESULTS)/6_2_unfilled \
	    $(EXTRACT) > $(RESULTS)/6_2_extract_unfilled.log
	$(call fill_layout,$(RESULTS),FDC_KEEPAWAY_SPEF=$(RESULTS)/6_2_unfilled_slow.spef)

fill-eco: eco fill
	$(STAGE) fill_eco eco "$(FILL_INPUTS) $(KEEPAWAY_NETS)" \
	    "$(ECO_RESULTS)/6_2_* $(ECO_RESULTS)/6_filled.gds" $(MAKE) --no-print-directory fill-layout-eco

fill-layout-eco:
	$(call fill_layout,$(ECO_RESULTS),)

fill-eco-round1: eco-round1 fill
	$(STAGE) fill_eco_round1 eco_round1 "$(FILL_INPUTS) $(KEEPAWAY_NETS)" \
	    "$(ECO1_RESULTS)/6_2_* $(ECO1_RESULTS)/6_filled.gds" $(MAKE) --no-print-directory fill-layout-eco-round1

fill-layout-eco-round1:
	$(call fill_layout,$(ECO1_RESULTS),)

# Global and worst 800 um window density of FINAL's filled GDS, as figures
# for the documents; sign-off's drc judges the density rules.
density-windows: fill
	mkdir -p $(CHECKS_OUT)
	klayout -b -r scripts/density_windows.py -rd input=$(FINAL)/6_filled.gds \
	    -rd output=$(CHECKS_OUT)/density_windows.txt

# Setup and hold of both modes at every corner on the filled wires of FINAL,
# at CORE_PERIOD; sign-off's own extraction reads the database, which holds
# no fill. Each session's last line is kept in fill_timing.txt.
CORE_PERIOD ?= 7.5

fill-timing: fill
	mkdir -p $(CHECKS_OUT)
	status=0; \
	for mode in func shift; do \
	    for corner in slow typ fast; do \
	        spef=$(FINAL)/6_2_filled_$$corner.spef; \
	        test $$corner = typ && spef=$(FINAL)/6_2_filled_nominal.spef; \
	        FDC_CORE_PERIOD=$(CORE_PERIOD) FDC_TIMING_ODB=$(FINAL)/6_final.odb FDC_TIMING_SPEF=$$spef \
	        FDC_TIMING_CORNER=$$corner FDC_TIMING_MODE=$$mode \
	            openroad -no_init -exit -threads 1 scripts/fill_timing.tcl \
	            > $(CHECKS_OUT)/fill_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    done; \
	done; \
	grep -h '^fill_timing:' $(CHECKS_OUT)/fill_timing_*.log > $(CHECKS_OUT)/fill_timing.txt; \
	cat $(CHECKS_OUT)/fill_timing.txt; \
	test $$(grep -c '^fill_timing:' $(CHECKS_OUT)/fill_timing.txt) -eq 6 || status=1; \
	exit $$status
	@echo "fill-timing bad input: func at the slow corner with a 6.5 ns period, must fail"
	@status=0; \
	    FDC_CORE_PERIOD=6.5 FDC_TIMING_ODB=$(FINAL)/6_final.odb FDC_TIMING_SPEF=$(FINAL)/6_2_filled_slow.spef \
	    FDC_TIMING_CORNER=slow FDC_TIMING_MODE=func openroad -no_init -exit -threads 1 scripts/fill_timing.tcl \
	        > $(CHECKS_OUT)/bad_input_fill_timing.log 2>&1 || status=$$?; \
	    grep '^fill_timing:' $(CHECKS_OUT)/bad_input_fill_timing.log | sed 's/^/fill-timing bad input (expected): /'; \
	    if [ $$status -eq 1 ]; then \
	        echo "fill-timing bad input: failed as expected, the check works"; \
	    else \
	        echo "fill-timing bad input: FAIL, status $$status where 1 was expected"; \
	        exit 1; \
	    fi

# The 137.9 MHz revision is two ECO rounds (flow/hooks/eco_round.tcl at
# 7.25 ns) on the routed base database, the second on the wires extracted
# after the first, both on wires extracted with the base's fill (the fill
# beside the nets that the first round rerouted left out), finished by the flow's report and GDS steps in a
# variant folder of its own. A second round with nothing under the margin
# changes nothing. The margin is 0.15 ns because rerouting a few nets moved
# lane 2's read capture by up to 20 fF a net once extracted (run 17).
ECO_ROUND := FDC_CORE_PERIOD=7.25 FDC_ROUND_OUT=$(ECO_RESULTS) FDC_ROUND_SETUP=0.15 \
             openroad -no_init -exit -threads $(CORES) flow/hooks/eco_round.tcl

eco: fill
	$(STAGE) eco fill "flow/hooks/eco_round.tcl flow/hooks/reroute.tcl flow/hooks/upsize_paths.tcl flow/hooks/fastroute.tcl flow/hooks/extract_corners.tcl constraints/func.sdc" \
	    "$(ECO_RESULTS)/6_*" sh -c ' \
	    mkdir -p $(ECO_RESULTS) $(ECO_LOGS) && \
	    FDC_EXTRACT_ODB=$(RESULTS)/6_final.odb FDC_EXTRACT_STEM=$(ECO_RESULTS)/6_0_base \
	    FDC_EXTRACT_FILL=$(RESULTS)/6_2_fill.txt \
	        $(EXTRACT) > $(ECO_LOGS)/6_0_extract.log && \
	    FDC_ROUND_START=$(RESULTS)/6_final.odb \
	    FDC_ROUND_SPEF=slow=$(ECO_RESULTS)/6_0_base_slow.spef,fast=$(ECO_RESULTS)/6_0_base_fast.spef \
	        $(ECO_ROUND) > $(ECO_LOGS)/6_0_round1.log && \
	    FDC_EXTRACT_ODB=$(ECO_RESULTS)/6_1_fill.odb FDC_EXTRACT_STEM=$(ECO_RESULTS)/6_0_round1 \
	    FDC_EXTRACT_FILL=$(RESULTS)/6_2_fill.txt FDC_EXTRACT_FILL_BASE=$(RESULTS)/6_final.odb \
	        $(EXTRACT) > $(ECO_LOGS)/6_0_extract_round1.log && \
	    FDC_ROUND_START=$(ECO_RESULTS)/6_1_fill.odb \
	    FDC_ROUND_SPEF=slow=$(ECO_RESULTS)/6_0_round1_slow.spef,fast=$(ECO_RESULTS)/6_0_round1_fast.spef \
	        $(ECO_ROUND) > $(ECO_LOGS)/6_0_round2.log && \
	    cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	    $(ECO_BACKEND) do-6_report do-gds'

# The first round alone, from the same extracted base wires, in a variant
# folder of its own, so that each round of the revision is signed off. It
# repeats the first round of eco exactly at the same thread count.
eco-round1: eco
	$(STAGE) eco_round1 eco "" "$(ECO1_RESULTS)/6_*" sh -c ' \
	    mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) && \
	    FDC_ROUND_START=$(RESULTS)/6_final.odb \
	    FDC_ROUND_SPEF=slow=$(ECO_RESULTS)/6_0_base_slow.spef,fast=$(ECO_RESULTS)/6_0_base_fast.spef \
	        FDC_CORE_PERIOD=7.25 FDC_ROUND_OUT=$(ECO1_RESULTS) FDC_ROUND_SETUP=0.15 \
	        openroad -no_init -exit -threads $(CORES) flow/hooks/eco_round.tcl > $(ECO1_LOGS)/6_0_round1.log && \
	    cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc && \
	    $(ECO1_BACKEND) do-6_report do-gds'

# The ECO's caps: 4% of instances changed, 2% of cell area added. The
# second call is the check run on a bad input and must fail, since the
# placed database lacks the tree and the repair that the routed base has.
# Its lines are labelled so that its FAIL lines are not read as a miss.
eco-caps: eco
	python3 scripts/check_eco_caps.py $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb
	@echo "eco-caps bad input: placed base against routed base, must fail"
	@status=0; \
	    python3 scripts/check_eco_caps.py $(RESULTS)/3_place.odb $(RESULTS)/6_final.odb \
	        > $(ECO_LOGS)/eco_caps_bad_input.txt 2>&1 || status=$$?; \
	    sed 's/^/eco-caps bad input (expected): /' $(ECO_LOGS)/eco_caps_bad_input.txt; \
	    if [ $$status -eq 1 ]; then \
	        echo "eco-caps bad input: failed as expected, the check works"; \
	    else \
	        echo "eco-caps bad input: FAIL, status $$status where 1 was expected"; \
	        exit 1; \
	    fi

# ------------------------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------------------------

early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early

check-floorplan: place
	FDC_CHECK_ODB=$(RESULTS)/2_floorplan.odb FDC_CHECK_STAGE=floorplan FDC_FLOW_CONFIG=flow/config.mk \
	    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl > build/check_floorplan.log
	FDC_CHECK_ODB=$(RESULTS)/3_place.odb FDC_CHECK_STAGE=placed FDC_FLOW_CONFIG=flow/config.mk \
	    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl >> build/check_floorplan.log
	grep -E '^(PASS|FAIL)' build/check_floorplan.log

# A picture of the placed design for CI, build/placed.png.
picture: place
	QT_QPA_PLATFORM=offscreen FDC_PICTURE_ODB=$(RESULTS)/3_place.odb FDC_PICTURE_PIXELS=520 \
	    FDC_PICTURE_PNG=$(CURDIR)/build/placed_full.png openroad -no_init -exit scripts/layout_picture.tcl
	convert build/placed_full.png -filter Box -resize 560x -colors 12 build/placed.png

# ------------------------------------------------------------------------------
# Checks of the final layout
# ------------------------------------------------------------------------------

check-routed: fill
	mkdir -p $(CHECKS_OUT)
	FDC_CHECK_ODB=$(FINAL)/6_final.odb FDC_CHECK_STAGE=routed FDC_FLOW_CONFIG=flow/config.mk \
	    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl > $(CHECKS_OUT)/check_routed.log
	grep -E '^(PASS|FAIL)' $(CHECKS_OUT)/check_routed.log
	! grep -q '^FAIL' $(CHECKS_OUT)/check_routed.log
	$(PYTHON_EXE) scripts/check_keepout.py $(FINAL)/6_filled.gds $(FINAL)/6_final.def

scan-flush: close
	python3 scripts/scan_flush.py $(FINAL)/6_final.v $(CHECKS_OUT)/scan_flush

scan-flush-placed: place
	python3 scripts/scan_flush.py $(RESULTS)/3_place.odb build/checks/scan_flush_placed

four-state:
	scripts/four_state.sh --work $(CHECKS_OUT)/four_state_rtl

four-state-netlist: close
	scripts/four_state.sh --netlist $(FINAL)/6_final.v --work $(CHECKS_OUT)/four_state

topmetal2: fill
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FINAL)/6_filled.gds

# The IR-drop feed points follow the routed outline; the file is committed.
feed-points: close
	FDC_FEED_ODB=$(RESULTS)/6_final.odb FDC_FEED_TOML=signoff/feed_points.toml \
	    openroad -no_init -exit -threads 1 scripts/feed_points.tcl

layout-checks: check-routed scan-flush four-state four-state-netlist topmetal2 fill-timing

# Each own check must fail, with status 1, on a defect made for it.
checks-fail: place
	for defect in cut swap invert; do \
	    python3 scripts/scan_flush.py --defect $$defect $(RESULTS)/3_place.odb build/checks/defect_$$defect; \
	    test $$? -eq 1 || exit 1; \
	done
	scripts/four_state.sh --work build/checks/four_state_defect --defect; test $$? -eq 1
	$(PYTHON_EXE) scripts/check_topmetal2.py --defect build/checks/topmetal2/defect.gds; test $$? -eq 1
	$(PYTHON_EXE) scripts/check_keepout.py --defect build/checks/keepout/defect.gds build/checks/keepout/defect.def; \
	    test $$? -eq 1

# ------------------------------------------------------------------------------
# Decap cells
# ------------------------------------------------------------------------------

# Capacitance of the kit's decap cells, which flow/hooks/decap.tcl uses.
# ngspice finds the kit's models and cell netlists through a .spiceinit
# written in the run folder.
decap-cap:
	mkdir -p build/decap
	printf '%s\n' \
	    'setcs sourcepath = ( $$sourcepath $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/models $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice )' \
	    'osdi $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/osdi/psp103.osdi' > build/decap/.spiceinit
	cd build/decap && ngspice -b $(CURDIR)/scripts/decap_cap.sp > decap_cap.log 2>&1
	grep -E '^(0|i\(v)' build/decap/decap_cap.log

# Estimated supply droop at a clock edge in each 40 um tile of the final
# base, on wires extracted at the typical corner, into
# build/droop/droop_tiles.csv. The script fails where a tile's figures
# cannot be read.
droop: close
	mkdir -p build/droop
	FDC_EXTRACT_ODB=$(RESULTS)/6_final.odb FDC_EXTRACT_STEM=build/droop/whitchurch_fdc \
	    $(EXTRACT) > build/droop/extract.log
	FDC_DROOP_ODB=$(RESULTS)/6_final.odb FDC_DROOP_SPEF=build/droop/whitchurch_fdc_nominal.spef \
	FDC_DROOP_CSV=build/droop/droop_tiles.csv \
	    openroad -no_init -exit -threads 1 scripts/droop_estimate.tcl > build/droop/droop.log || \
	    { grep '^droop' build/droop/droop.log; exit 1; }
	sed -n '/^droop: clock nets/,$$p' build/droop/droop.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF := build/handoff

# Views of one revision, each from its own final database: $(1) results
# folder, $(2) views folder, $(3) clk_core period (ns). The wires are
# extracted once, as the flow extracts them (typical nominal, slow and fast
# 12% above and below), then each corner's late and early timing views are
# written in a session of their own and each mode's constraints with all
# three corners loaded.
define handoff_views
	mkdir -p $(2)
	rm -f $(2)/whitchurch_fdc*
	FDC_EXTRACT_ODB=$(1)/6_final.odb FDC_EXTRACT_STEM=$(2)/whitchurch_fdc $(EXTRACT) > $(2)/extract.log
	mv $(2)/whitchurch_fdc_nominal.spef $(2)/whitchurch_fdc_typ.spef
	for corner in slow typ fast; do \
	    FDC_CORE_PERIOD=$(3) FDC_HANDOFF_ODB=$(1)/6_final.odb FDC_HANDOFF_CORNER=$$corner FDC_HANDOFF_DIR=$(2) \
	        openroad -no_init -exit -threads $(CORES) scripts/handoff.tcl > $(2)/$$corner.log || exit 1; \
	done
	for mode in func shift; do \
	    FDC_CORE_PERIOD=$(3) FDC_HANDOFF_ODB=$(1)/6_final.odb FDC_HANDOFF_MODE=$$mode FDC_HANDOFF_DIR=$(2) \
	        openroad -no_init -exit -threads $(CORES) scripts/handoff_sdc.tcl > $(2)/sdc_$$mode.log || exit 1; \
	done
	cp $(1)/6_filled.gds $(2)/whitchurch_fdc.gds
	cp $(1)/6_2_filled_slow.spef $(2)/whitchurch_fdc_filled_slow.spef
	cp $(1)/6_2_filled_nominal.spef $(2)/whitchurch_fdc_filled_typ.spef
	cp $(1)/6_2_filled_fast.spef $(2)/whitchurch_fdc_filled_fast.spef
endef

# One folder for each revision: base (7.5 ns) and eco (7.25 ns)
handoff: fill
	$(call handoff_views,$(RESULTS),$(HANDOFF)/base,7.5)

handoff-eco: fill-eco
	$(call handoff_views,$(ECO_RESULTS),$(HANDOFF)/eco,7.25)

# The views read back: $(1) views folder, $(2) results folder, $(3)
# sign-off's timing folder, $(4) clk_core period (ns). Each mode's SDC is
# read in plain sta with the hand-off netlist, and must give the same port
# figures as the project's SDC on the final database, without a warning.
# Then each corner's late and early timing views, and the LEF, are read in
# a fresh session under tests/cases/handoff_top.v and compared with
# sign-off's port figures (scripts/handoff_readback.tcl states the
# tolerances), into $(1)/readback.txt. Last, the check is run on a bad
# input and must fail: the slow early view with the clock-to-output of
# cmd_tready 0.5 ns later, near its late one. Its lines are labelled so
# that its FAIL line is not read as a miss. A second bad input reads the
# LEF without its footprint and with Metal2 over the keep-out, and must
# fail on the Metal2 obstruction and in the placement trial.
define handoff_readback
	rm -rf $(1)/readback* $(1)/sdc_ports_* $(1)/defect
	for mode in func shift; do \
	    FDC_HANDOFF_DIR=$(1) FDC_HANDOFF_MODE=$$mode FDC_HANDOFF_SDC=handoff \
	        sta -no_init -no_splash -exit scripts/handoff_sta.tcl > $(1)/sta_handoff_$$mode.log 2>&1 && \
	    FDC_HANDOFF_DIR=$(1) FDC_HANDOFF_MODE=$$mode FDC_HANDOFF_SDC=project FDC_HANDOFF_ODB=$(2)/6_final.odb \
	    FDC_CORE_PERIOD=$(4) openroad -no_init -exit -threads $(CORES) scripts/handoff_sta.tcl \
	        > $(1)/sta_project_$$mode.log 2>&1 && \
	    ! grep -i -E 'warning|error' $(1)/sta_handoff_$$mode.log && \
	    grep -E '^(==|\(|worst)' $(1)/sta_handoff_$$mode.log > $(1)/sdc_ports_handoff_$$mode.txt && \
	    grep -E '^(==|\(|worst)' $(1)/sta_project_$$mode.log > $(1)/sdc_ports_project_$$mode.txt && \
	    test $$(grep -c '^(' $(1)/sdc_ports_handoff_$$mode.txt) -eq 36 && \
	    diff $(1)/sdc_ports_handoff_$$mode.txt $(1)/sdc_ports_project_$$mode.txt || exit 1; \
	done
	status=0; \
	for corner in slow typ fast; do \
	    FDC_HANDOFF_DIR=$(1) FDC_HANDOFF_CORNER=$$corner FDC_SIGNOFF_TIMING=$(3) FDC_CORE_PERIOD=$(4) \
	        openroad -no_init -exit -threads $(CORES) scripts/handoff_readback.tcl \
	        > $(1)/readback_$$corner.log 2>&1 || status=1; \
	done; \
	cat $(1)/readback_slow.txt $(1)/readback_typ.txt $(1)/readback_fast.txt > $(1)/readback.txt || status=1; \
	cat $(1)/readback.txt; \
	grep -h -E '^handoff_readback: (PASS|FAIL)|^Error' $(1)/readback_*.log; \
	exit $$status
	@echo "handoff-check bad input: early cmd_tready 0.5 ns later at the slow corner, must fail"
	@mkdir -p $(1)/defect; \
	status=0; \
	FDC_HANDOFF_DIR=$(1) FDC_HANDOFF_CORNER=slow FDC_SIGNOFF_TIMING=$(3) FDC_CORE_PERIOD=$(4) FDC_HANDOFF_DEFECT=cmd_tready \
	    openroad -no_init -exit -threads $(CORES) scripts/handoff_readback.tcl \
	    > $(1)/defect/readback_slow.log 2>&1 || status=$$?; \
	grep -h -E '^handoff_readback: |^Error' $(1)/defect/readback_slow.log | sed 's/^/handoff-check bad input (expected): /'; \
	if [ $$status -eq 1 ] && grep -q '^handoff_readback: FAIL slow: cmd_tready output_min ' $(1)/defect/readback_slow.log; then \
	    echo "handoff-check bad input: failed as expected, the check works"; \
	else \
	    echo "handoff-check bad input: FAIL, status $$status where 1 on cmd_tready output_min was expected"; \
	    exit 1; \
	fi
	@echo "handoff-check bad input: the LEF without its footprint and with Metal2 over the keep-out, must fail"
	@status=0; \
	FDC_HANDOFF_DIR=$(1) FDC_HANDOFF_CORNER=typ FDC_SIGNOFF_TIMING=$(3) FDC_CORE_PERIOD=$(4) FDC_HANDOFF_DEFECT=keep_out \
	    openroad -no_init -exit -threads $(CORES) scripts/handoff_readback.tcl \
	    > $(1)/defect/readback_typ.log 2>&1 || status=$$?; \
	grep -h -E '^handoff_readback: |^Error' $(1)/defect/readback_typ.log | sed 's/^/handoff-check bad input (expected): /'; \
	if [ $$status -eq 1 ] && grep -q '^handoff_readback: FAIL lef: keep-out blocked on Metal2' $(1)/defect/readback_typ.log \
	        && grep -q '^handoff_readback: FAIL lef: the chip cannot place a cell' $(1)/defect/readback_typ.log; then \
	    echo "handoff-check bad input: failed as expected, the check works"; \
	else \
	    echo "handoff-check bad input: FAIL, status $$status where 1 on the keep-out was expected"; \
	    exit 1; \
	fi
endef

# Clock latency of each revision at each corner, on the hand-off wires,
# for the integration notes: $(1) results folder, $(2) views folder.
define clock_latency
	for corner in slow typ fast; do \
	    FDC_TREE_ODB=$(1)/6_final.odb FDC_TREE_CORNER=$$corner FDC_TREE_SPEF=$(2)/whitchurch_fdc_$$corner.spef \
	        openroad -no_init -exit -threads $(CORES) scripts/clock_tree_report.tcl \
	        > $(2)/clock_tree_$$corner.txt 2>&1 || exit 1; \
	done
	grep -h '^summary' $(2)/clock_tree_slow.txt $(2)/clock_tree_typ.txt $(2)/clock_tree_fast.txt
	test $$(cat $(2)/clock_tree_slow.txt $(2)/clock_tree_typ.txt $(2)/clock_tree_fast.txt | grep -c '^summary') -eq 9
endef

.PHONY: handoff-check handoff-check-eco clock-latency clock-latency-eco

clock-latency:
	$(call clock_latency,$(RESULTS),$(HANDOFF)/base)

clock-latency-eco:
	$(call clock_latency,$(ECO_RESULTS),$(HANDOFF)/eco)


handoff-check:
	$(call handoff_readback,$(HANDOFF)/base,$(RESULTS),build/signoff/whitchurch_fdc/timing,7.5)

handoff-check-eco:
	$(call handoff_readback,$(HANDOFF)/eco,$(ECO_RESULTS),build/signoff/whitchurch_fdc_eco/timing,7.25)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Both revisions: the base at 133.3 MHz and the ECO revision at 137.9 MHz,
# each with the project's own layout checks and its sign-off run, side by
# side. The base is signed off even where the ECO revision fails to build.
signoff: fill feed-points
	$(MAKE) --no-print-directory -k layout-checks > build/layout_checks_base.log 2>&1 & \
	    checks_run=$$!; \
	    signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) -D results=$(patsubst $(CURDIR)/%,%,$(RESULTS)) \
	        --out build/signoff/whitchurch_fdc > build/signoff_base.log 2>&1 & \
	    base_run=$$!; \
	    $(MAKE) --no-print-directory signoff-eco > build/signoff_eco.log 2>&1 & \
	    eco_run=$$!; \
	    wait $$checks_run; checks=$$?; \
	    wait $$base_run; verdict=$$?; \
	    wait $$eco_run; eco_verdict=$$?; \
	    grep -h -E "^(PASS|FAIL)" build/layout_checks_base.log; \
	    tail -n 1 build/signoff_base.log build/signoff_eco.log; \
	    test $$checks -eq 0 && test $$verdict -eq 0 && test $$eco_verdict -eq 0

# Each ECO round is signed off: both rounds together here, and the first
# alone by signoff-eco-round1 in its own variant folder. The three jobs run
# side by side, each with its own log.
signoff-eco: fill-eco
	$(MAKE) --no-print-directory -k layout-checks eco-caps FINAL=$(ECO_RESULTS) CORE_PERIOD=7.25 CHECKS_OUT=build/checks/eco \
	        > build/layout_checks_eco.log 2>&1 & \
	    checks_run=$$!; \
	    signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) -D base=$(patsubst $(CURDIR)/%,%,$(RESULTS)) \
	        -D results=$(patsubst $(CURDIR)/%,%,$(ECO_RESULTS)) --out build/signoff/whitchurch_fdc_eco \
	        > build/signoff_eco_run.log 2>&1 & \
	    eco_run=$$!; \
	    $(MAKE) --no-print-directory signoff-eco-round1 > build/signoff_eco_round1.log 2>&1 & \
	    round1_run=$$!; \
	    wait $$checks_run; checks=$$?; \
	    wait $$eco_run; verdict=$$?; \
	    wait $$round1_run; round1=$$?; \
	    grep -h -E "^(PASS|FAIL)" build/layout_checks_eco.log; \
	    tail -n 1 build/signoff_eco_run.log build/signoff_eco_round1.log; \
	    test $$checks -eq 0 && test $$verdict -eq 0 && test $$round1 -eq 0

signoff-eco-round1: fill-eco-round1
	$(MAKE) --no-print-directory -k layout-checks FINAL=$(ECO1_RESULTS) CORE_PERIOD=7.25 CHECKS_OUT=build/checks/eco_round1 \
	        > build/layout_checks_eco_round1.log 2>&1 & \
	    checks_run=$$!; \
	    python3 scripts/check_eco_caps.py $(RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.odb; \
	    caps=$$?; \
	    signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) -D base=$(patsubst $(CURDIR)/%,%,$(RESULTS)) \
	        -D results=$(patsubst $(CURDIR)/%,%,$(ECO1_RESULTS)) --out build/signoff/whitchurch_fdc_eco_round1; \
	    verdict=$$?; \
	    wait $$checks_run; checks=$$?; \
	    grep -h -E "^(PASS|FAIL)" build/layout_checks_eco_round1.log; \
	    test $$checks -eq 0 && test $$caps -eq 0 && test $$verdict -eq 0

# The README's picture of the routed design, doc/images/routed.png, is a copy
# of build/routed.png.
picture-routed: close
	QT_QPA_PLATFORM=offscreen FDC_PICTURE_ODB=$(RESULTS)/6_final.odb FDC_PICTURE_PIXELS=520 FDC_PICTURE_ROUTING=1 \
	    FDC_PICTURE_PNG=$(CURDIR)/build/routed_full.png openroad -no_init -exit scripts/layout_picture.tcl
	convert build/routed_full.png -filter Box -resize 560x -colors 12 build/routed.png

ci: function bench-eco formal place early check-floorplan scan-flush-placed four-state picture

clean:
	rm -rf build/flow build/stamps build/signoff
