# ==============================================================================
# Makefile : whitchurch_fdc from RTL to placed database and sign-off
# ==============================================================================

CORES        ?= 8
CONFIG       := signoff/whitchurch_fdc.toml
FLOW_DIR     := $(CURDIR)/build/flow
RESULTS      := $(FLOW_DIR)/results/ihp-sg13g2/whitchurch_fdc/base
STAGE        := scripts/stage.sh
FLOW         := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
                FLOW_VARIANT=base NUM_CORES=$(CORES)

RTL          := $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS := $(RTL) constraints/func.sdc flow/config.mk
PLAN_INPUTS  := $(wildcard flow/hooks/*.tcl)

.PHONY: all cases bench function formal synth floorplan place early check-floorplan picture ci clean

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

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

formal:
	mkdir -p build/formal
	cd formal/delay_acc && sby -f -d $(CURDIR)/build/formal/delay_acc delay_acc.sby
	cd formal/apply_compare && sby -f -d $(CURDIR)/build/formal/apply_compare apply_compare.sby

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

synth:
	$(STAGE) synth "" "$(SYNTH_INPUTS)" "$(RESULTS)/1_*" $(FLOW) synth

floorplan: synth
	$(STAGE) floorplan synth "$(PLAN_INPUTS)" "$(RESULTS)/2_*" $(FLOW) floorplan

place: floorplan
	$(STAGE) place floorplan "" "$(RESULTS)/3_*" $(FLOW) place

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

# The README's picture, doc/images/placed.png, is a copy of build/placed.png.
picture: place
	QT_QPA_PLATFORM=offscreen FDC_PICTURE_ODB=$(RESULTS)/3_place.odb FDC_PICTURE_PIXELS=520 \
	    FDC_PICTURE_PNG=$(CURDIR)/build/placed_full.png openroad -no_init -exit scripts/layout_picture.tcl
	convert build/placed_full.png -filter Box -resize 560x -colors 12 build/placed.png

ci: function formal place early check-floorplan picture

clean:
	rm -rf build/flow build/stamps build/signoff
