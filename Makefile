# Cullman-XEQ physical design

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Build products go under build/. In a working checkout, make it a link to a
# folder under /var/cache by hand, so that long runs outlive the checkout; a
# fresh clone (CI, a release run) builds into a plain folder and starts empty.
BUILD := build
TILE := $(BUILD)/xeq_tile
COLUMN := $(BUILD)/xeq_column

export FLOW_DIR := flow
export TMPDIR := /tmp
YOSYS := yosys -c
OPENROAD := openroad -threads 4 -no_init -no_splash -exit
KIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
IMAGE := klayout -zz -r flow/image.py

TILE_RTL := rtl/common/xeq_pkg.sv rtl/common/xeq_clock_gate.sv \
	$(sort $(wildcard rtl/tile/*.sv))
COLUMN_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
	$(sort $(wildcard rtl/head/*.sv)) rtl/xeq_column.sv

TILE_SDC := constraints/xeq_tile.func.sdc constraints/xeq_tile.shift.sdc constraints/xeq_tile.shared.sdc
COLUMN_SDC := $(wildcard constraints/xeq_column.*.sdc)
CORNERS := slow typ fast
TILE_VIEWS := $(TILE)/views/xeq_tile.lef $(foreach corner,$(CORNERS),$(TILE)/views/xeq_tile.$(corner).lib)

.PHONY: all synth floorplan place views signoff ci ci-function ci-flow ci-early ci-checks early clean FORCE \
	tile-synth tile-floorplan tile-pins tile-pdn tile-place \
	column-synth column-floorplan column-pins column-pdn column-place

all: place views
synth: tile-synth column-synth
floorplan: tile-floorplan column-floorplan
place: tile-place column-place
views: $(TILE_VIEWS)

tile-synth: $(TILE)/synth/xeq_tile.v
tile-floorplan: $(TILE)/floorplan/xeq_tile.odb
tile-pins: $(TILE)/pins/xeq_tile.odb
tile-pdn: $(TILE)/pdn/xeq_tile.odb
tile-place: $(TILE)/place/xeq_tile.odb
column-synth: $(COLUMN)/synth/xeq_column.v
column-floorplan: $(COLUMN)/floorplan/xeq_column.odb
column-pins: $(COLUMN)/pins/xeq_column.odb
column-pdn: $(COLUMN)/pdn/xeq_column.odb
column-place: $(COLUMN)/place/xeq_column.odb

# Stage keys
# Checkouts are laid anew, so file dates say nothing: a key holds the hashes
# of its stage's scripts and of the previous stage's result, and is rewritten
# only when they change. A stage whose result comes out the same stops the
# rebuild there.
define key
	@mkdir -p $(@D) $(@D)/../logs $(@D)/../reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

FORCE:

$(TILE)/keys/synth.key: $(TILE_RTL) flow/synth.tcl flow/common.tcl FORCE
	$(key)
$(TILE)/keys/floorplan.key: $(TILE)/synth/xeq_tile.v flow/common.tcl flow/tile/floorplan.tcl flow/scan.tcl FORCE
	$(key)
$(TILE)/keys/pins.key: $(TILE)/floorplan/xeq_tile.odb flow/common.tcl flow/tile/pins.tcl FORCE
	$(key)
$(TILE)/keys/pdn.key: $(TILE)/pins/xeq_tile.odb flow/common.tcl flow/tile/pdn.tcl FORCE
	$(key)
$(TILE)/keys/global_place.key: $(TILE)/pdn/xeq_tile.odb flow/common.tcl flow/scan.tcl flow/tile/global_place.tcl $(TILE_SDC) FORCE
	$(key)
$(TILE)/keys/place.key: $(TILE)/place/xeq_tile.global.odb flow/common.tcl flow/tile/place.tcl $(TILE_SDC) flow/image.py FORCE
	$(key)
$(TILE)/keys/views.key: $(TILE)/final/xeq_tile.odb $(TILE)/final/xeq_tile.spef flow/common.tcl $(TILE_SDC) flow/tile/views.tcl FORCE
	$(key)

$(COLUMN)/keys/synth.key: $(COLUMN_RTL) flow/synth.tcl flow/common.tcl FORCE
	$(key)
$(COLUMN)/keys/floorplan.key: $(COLUMN)/synth/xeq_column.v $(TILE_VIEWS) flow/common.tcl flow/column/floorplan.tcl \
		flow/column/head.tcl flow/scan.tcl upf/xeq_column.upf FORCE
	$(key)
$(COLUMN)/keys/pins.key: $(COLUMN)/floorplan/xeq_column.odb flow/common.tcl flow/column/head.tcl flow/column/pins.tcl FORCE
	$(key)
$(COLUMN)/keys/pdn.key: $(COLUMN)/pins/xeq_column.odb flow/common.tcl flow/column/head.tcl flow/column/pdn.tcl FORCE
	$(key)
$(COLUMN)/keys/global_place.key: $(COLUMN)/pdn/xeq_column.odb $(TILE_VIEWS) flow/common.tcl flow/column/head.tcl \
		flow/scan.tcl flow/column/global_place.tcl $(COLUMN_SDC) FORCE
	$(key)
$(COLUMN)/keys/place.key: $(COLUMN)/place/xeq_column.global.odb flow/common.tcl flow/column/head.tcl \
		flow/column/place.tcl $(COLUMN_SDC) flow/image.py FORCE
	$(key)

# Tile
$(TILE)/synth/xeq_tile.v: $(TILE)/keys/synth.key
	DESIGN=xeq_tile OUT_DIR=$(TILE) RTL_FILES="$(TILE_RTL)" \
		$(YOSYS) flow/synth.tcl > $(TILE)/logs/synth.log
	@grep -E "^ +[0-9]+ .* cells$$" $(TILE)/reports/synth_stat.txt

$(TILE)/floorplan/xeq_tile.odb: $(TILE)/keys/floorplan.key
	OUT_DIR=$(TILE) $(OPENROAD) flow/tile/floorplan.tcl > $(TILE)/logs/floorplan.log

$(TILE)/pins/xeq_tile.odb: $(TILE)/keys/pins.key
	OUT_DIR=$(TILE) $(OPENROAD) flow/tile/pins.tcl > $(TILE)/logs/pins.log

$(TILE)/pdn/xeq_tile.odb: $(TILE)/keys/pdn.key
	OUT_DIR=$(TILE) $(OPENROAD) flow/tile/pdn.tcl > $(TILE)/logs/pdn.log

$(TILE)/place/xeq_tile.global.odb: $(TILE)/keys/global_place.key
	OUT_DIR=$(TILE) $(OPENROAD) flow/tile/global_place.tcl > $(TILE)/logs/global_place.log

$(TILE)/place/xeq_tile.odb: $(TILE)/keys/place.key
	OUT_DIR=$(TILE) $(OPENROAD) flow/tile/place.tcl > $(TILE)/logs/place.log
	$(IMAGE) -rd design=$(TILE)/place/xeq_tile.def -rd lefs="$(KIT_LEFS)" \
		-rd out=$(TILE)/reports/place.png > $(TILE)/logs/image.log

# Write the views one corner a session, the abstract in the slow one
$(TILE)/views/xeq_tile.%.lib: $(TILE)/keys/views.key
	OUT_DIR=$(TILE) CORNER=$* $(OPENROAD) flow/tile/views.tcl > $(TILE)/logs/views_$*.log

$(TILE)/views/xeq_tile.lef: $(TILE)/views/xeq_tile.slow.lib
	@test -f $@

# Column
COLUMN_KEEP := u_head.u_column_control.clamp_enable u_head.u_column_control.drive_enable \
	u_head.u_column_control.clock_enable

$(COLUMN)/synth/xeq_column.v: $(COLUMN)/keys/synth.key
	DESIGN=xeq_column OUT_DIR=$(COLUMN) RTL_FILES="$(COLUMN_RTL)" BLACKBOXES=xeq_tile \
		KEEP_REGISTERS="$(COLUMN_KEEP)" $(YOSYS) flow/synth.tcl > $(COLUMN)/logs/synth.log
	@grep -E "^ +[0-9]+ .* cells$$" $(COLUMN)/reports/synth_stat.txt

$(COLUMN)/floorplan/xeq_column.odb: $(COLUMN)/keys/floorplan.key
	OUT_DIR=$(COLUMN) TILE_DIR=$(TILE) $(OPENROAD) flow/column/floorplan.tcl > $(COLUMN)/logs/floorplan.log

$(COLUMN)/pins/xeq_column.odb: $(COLUMN)/keys/pins.key
	OUT_DIR=$(COLUMN) TILE_DIR=$(TILE) $(OPENROAD) flow/column/pins.tcl > $(COLUMN)/logs/pins.log

$(COLUMN)/pdn/xeq_column.odb: $(COLUMN)/keys/pdn.key
	OUT_DIR=$(COLUMN) TILE_DIR=$(TILE) $(OPENROAD) flow/column/pdn.tcl > $(COLUMN)/logs/pdn.log

$(COLUMN)/place/xeq_column.global.odb: $(COLUMN)/keys/global_place.key
	OUT_DIR=$(COLUMN) TILE_DIR=$(TILE) $(OPENROAD) flow/column/global_place.tcl > $(COLUMN)/logs/global_place.log

$(COLUMN)/place/xeq_column.odb: $(COLUMN)/keys/place.key
	OUT_DIR=$(COLUMN) TILE_DIR=$(TILE) $(OPENROAD) flow/column/place.tcl > $(COLUMN)/logs/place.log
	$(IMAGE) -rd design=$(COLUMN)/place/xeq_column.def -rd lefs="$(KIT_LEFS) $(TILE)/views/xeq_tile.lef" \
		-rd out=$(COLUMN)/reports/place.png > $(COLUMN)/logs/image.log

include flow/tile/backend.mk
include flow/column/backend.mk
include flow/handoff.mk
include scripts/checks.mk

# Continuous integration
# The function checks of both levels, the tile flow through placement with its
# floorplan and scan check, and the early sign-off of both levels.
ci: ci-function ci-flow ci-early ci-checks

ci-function:
	signoff run signoff/xeq_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci_tile
	signoff run signoff/xeq_column.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci_column

ci-flow: tile-place
	CHECK_ODB=$(TILE)/place/xeq_tile.odb $(OPENROAD) scripts/check_floorplan.tcl
	@mkdir -p $(BUILD)/checks
	CHECK_ODB=$(TILE)/place/xeq_tile.odb CASE_ODB=$(BUILD)/checks/floorplan_wrong_side.odb \
		$(OPENROAD) tests/cases/floorplan_wrong_side.tcl
	@echo "ci: the floorplan check must fail on the wrong-side case"
	! CHECK_ODB=$(BUILD)/checks/floorplan_wrong_side.odb $(OPENROAD) scripts/check_floorplan.tcl

ci-early: tile-place column-synth
	signoff run signoff/xeq_tile.toml --early $(TILE)/place/xeq_tile.odb --out $(BUILD)/signoff/ci_tile_early
	signoff run signoff/xeq_column.toml --early $(COLUMN)/synth/xeq_column.v --out $(BUILD)/signoff/ci_column_early

ci-checks: tile-place column-synth
	$(MAKE) check-slvt TILE_DB=$(TILE)/place/xeq_tile.odb COLUMN_DB=$(COLUMN)/synth/xeq_column.v
	$(MAKE) check-reset-x TILE_DB=$(TILE)/place/xeq_tile.odb COLUMN_DB=$(COLUMN)/synth/xeq_column.v

# Sign-off of every level from a clean checkout
# Layout to GDS with the hand-off views, the sign-off command on each level
# (the tile first, since the column reads its report), then the project's
# own checks on the final databases. The tile's sign-off runs beside the
# column's layout, and the own checks beside the column's sign-off. Every
# step runs, each leaves its verdict under build/signoff/steps, and the target
# fails if any step did.
# Flat timing reads the tile's extracted parasitics from its final stage and the
# column's from its hand-off views (one extraction serves every corner).
FINAL_DBS := COLUMN_DB=$(COLUMN)/final/xeq_column.odb TILE_DB=$(TILE)/final/xeq_tile.odb \
	TILE_SPEF=$(TILE)/final/xeq_tile.spef COLUMN_SPEF=$(COLUMN)/views/xeq_column.slow.spef
OWN_CHECKS := check-handoff check-scan check-powercycle check-reset-x check-slvt check-flat check-clock-arcs check-channels
STEPS := $(BUILD)/signoff/steps
SIGNOFF_RECORD ?= --record

# Run a step and keep its verdict without stopping the others
define step
	@mkdir -p $(STEPS)
	@echo "signoff step $1: started $$(date -u +%H:%M:%S)"
	@if $2 > $(STEPS)/$1.log 2>&1; then echo PASS > $(STEPS)/$1; else echo FAIL > $(STEPS)/$1; fi
	@echo "signoff step $1: $$(cat $(STEPS)/$1) at $$(date -u +%H:%M:%S), log $(STEPS)/$1.log"
endef

.PHONY: signoff signoff-steps signoff-tile signoff-column signoff-checks
signoff:
	@rm -rf $(STEPS)
	@echo "signoff: started $$(date -u '+%F %T') at commit $$(git rev-parse --short HEAD)"
	-$(MAKE) --no-print-directory -j 3 signoff-steps
	@echo "signoff: ended $$(date -u '+%F %T')"
	@status=0; for step in tile-final signoff-tile handoff signoff-column $(OWN_CHECKS) check-bumps check-faults \
			check-floorplan; do \
		verdict=$$(cat $(STEPS)/$$step 2>/dev/null || echo "FAIL, did not run"); \
		echo "  $$step: $$verdict"; [ "$$verdict" = PASS ] || status=1; \
	done; exit $$status

signoff-steps: signoff-tile signoff-column signoff-checks

$(STEPS)/tile-final.done:
	$(call step,tile-final,$(MAKE) --no-print-directory tile-final)
	@touch $@

$(STEPS)/handoff.done: $(STEPS)/tile-final.done
	$(call step,handoff,$(MAKE) --no-print-directory handoff)
	@touch $@

signoff-tile: $(STEPS)/tile-final.done
	$(call step,signoff-tile,signoff run signoff/xeq_tile.toml -j 8 $(SIGNOFF_RECORD))

signoff-column: signoff-tile $(STEPS)/handoff.done
	$(call step,signoff-column,signoff run signoff/xeq_column.toml -j 8 $(SIGNOFF_RECORD))

signoff-checks: $(STEPS)/handoff.done
	@for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory signoff-check CHECK=$$check; done
	$(call step,check-bumps,$(MAKE) --no-print-directory check-bumps)
	$(call step,check-faults,$(MAKE) --no-print-directory check-faults)
	$(call step,check-floorplan,env CHECK_ODB=$(TILE)/final/xeq_tile.odb $(OPENROAD) scripts/check_floorplan.tcl)

.PHONY: signoff-check
signoff-check:
	$(call step,$(CHECK),$(MAKE) --no-print-directory $(CHECK) $(FINAL_DBS))

# Early sign-off of both levels, on the placed databases
early: tile-place column-place
	signoff run signoff/xeq_tile.toml --early $(TILE)/place/xeq_tile.odb --out $(BUILD)/signoff/xeq_tile.early
	signoff run signoff/xeq_column.toml --early $(COLUMN)/place/xeq_column.odb --out $(BUILD)/signoff/xeq_column.early

clean:
	rm -rf $(TILE) $(COLUMN)
