# Hand-off set for chip integration

.PHONY: handoff-tile handoff-column

HANDOFF := $(BUILD)/handoff
TILE_MODES := func shift
COLUMN_MODES := func shift coloff

handoff_set = $(addprefix $(HANDOFF)/$1,.gds .lef .upf .v .pg.v $(CORNERS:%=.%.lib) $(CORNERS:%=.%.spef) \
	$(foreach mode,$2,$(CORNERS:%=.$(mode).%.sdc)))
HANDOFF_TILE := $(call handoff_set,xeq_tile,$(TILE_MODES))
HANDOFF_COLUMN := $(call handoff_set,xeq_column,$(COLUMN_MODES))

handoff: $(HANDOFF_TILE) $(HANDOFF_COLUMN)
handoff-tile: $(HANDOFF_TILE)
handoff-column: $(HANDOFF_COLUMN)

# Copy the layouts, abstracts, timing views and power intent of the level flows
define copy
	@mkdir -p $(@D)
	cp $< $@
endef

$(HANDOFF)/xeq_tile.gds: $(TILE)/final/xeq_tile.gds
	$(copy)
$(HANDOFF)/xeq_tile.lef: $(TILE)/views/xeq_tile.lef
	$(copy)
$(HANDOFF)/xeq_tile.%.lib: $(TILE)/views/xeq_tile.%.lib
	$(copy)
$(HANDOFF)/xeq_tile.upf: upf/xeq_tile.upf
	$(copy)
$(HANDOFF)/xeq_column.gds: $(COLUMN)/final/xeq_column.gds
	$(copy)
$(HANDOFF)/xeq_column.lef: $(COLUMN)/views/xeq_column.lef
	$(copy)
$(HANDOFF)/xeq_column.%.lib: $(COLUMN)/views/xeq_column.%.lib
	$(copy)
$(HANDOFF)/xeq_column.upf: upf/xeq_column.upf
	$(copy)

# Netlists and parasitics, one session a level
$(TILE)/keys/handoff.key: $(TILE)/final/xeq_tile.odb flow/common.tcl flow/handoff_extract.tcl FORCE
	$(key)
$(COLUMN)/keys/handoff.key: $(COLUMN)/final/xeq_column.odb flow/common.tcl flow/handoff_extract.tcl FORCE
	$(key)

$(HANDOFF)/xeq_tile.v: $(TILE)/keys/handoff.key
	@mkdir -p $(@D)
	DESIGN=xeq_tile OUT_DIR=$(TILE) HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff_extract.tcl \
		> $(TILE)/logs/handoff_extract.log
$(HANDOFF)/xeq_column.v: $(COLUMN)/keys/handoff.key
	@mkdir -p $(@D)
	DESIGN=xeq_column OUT_DIR=$(COLUMN) HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff_extract.tcl \
		> $(COLUMN)/logs/handoff_extract.log

$(HANDOFF)/xeq_tile.pg.v $(addprefix $(HANDOFF)/xeq_tile.,$(CORNERS:=.spef)): $(HANDOFF)/xeq_tile.v
	@test -f $@
$(HANDOFF)/xeq_column.pg.v $(addprefix $(HANDOFF)/xeq_column.,$(CORNERS:=.spef)): $(HANDOFF)/xeq_column.v
	@test -f $@

# Constraints that stand alone, one session a mode and corner
$(TILE)/keys/handoff_sdc.key: $(TILE)/final/xeq_tile.odb $(addprefix $(HANDOFF)/xeq_tile.,$(CORNERS:=.spef)) \
		$(TILE_SDC) flow/common.tcl flow/handoff_sdc.tcl FORCE
	$(key)
$(COLUMN)/keys/handoff_sdc.key: $(COLUMN)/final/xeq_column.odb $(addprefix $(HANDOFF)/xeq_column.,$(CORNERS:=.spef)) \
		$(TILE_VIEWS) $(COLUMN_SDC) flow/common.tcl flow/handoff_sdc.tcl FORCE
	$(key)

mode_corner = MODE=$(word 1,$(subst ., ,$1)) CORNER=$(word 2,$(subst ., ,$1))

$(HANDOFF)/xeq_tile.%.sdc: $(TILE)/keys/handoff_sdc.key
	DESIGN=xeq_tile $(call mode_corner,$*) OUT_DIR=$(TILE) HANDOFF_DIR=$(HANDOFF) $(OPENROAD) \
		flow/handoff_sdc.tcl > $(TILE)/logs/handoff_sdc_$*.log
$(HANDOFF)/xeq_column.%.sdc: $(COLUMN)/keys/handoff_sdc.key
	DESIGN=xeq_column $(call mode_corner,$*) OUT_DIR=$(COLUMN) TILE_DIR=$(TILE) HANDOFF_DIR=$(HANDOFF) \
		$(OPENROAD) flow/handoff_sdc.tcl > $(COLUMN)/logs/handoff_sdc_$*.log

# Check the set as an integrator reads it: each SDC alone in OpenSTA with the netlist, Liberty and
# SPEF of its corner, the abstract with the netlist and power intent in OpenROAD, the GDS in KLayout.
# The check reads the set as it is and never builds it. The GDS part reads the
# outline that the layout part writes, so the two run one after the other,
# also under make -j.
.PHONY: check-handoff check-handoff-layout check-handoff-gds check-handoff-sdc \
	check-handoff-upf fault-handoff fault-handoff-upf fault-handoff-upf-ports fault-handoff-gds
HANDOFF_SDC_CHECKS := $(foreach mode,$(TILE_MODES),$(CORNERS:%=xeq_tile:$(mode):%)) \
	$(foreach mode,$(COLUMN_MODES),$(CORNERS:%=xeq_column:$(mode):%))
CHECK_DIR ?= $(HANDOFF)
OUTLINE ?= $(CHECKS)/handoff/$(DESIGN).outline

check-handoff:
	@status=0; \
	for design in xeq_tile xeq_column; do \
		$(MAKE) --no-print-directory check-handoff-layout DESIGN=$$design || status=1; \
		$(MAKE) --no-print-directory check-handoff-gds DESIGN=$$design || status=1; \
		$(MAKE) --no-print-directory check-handoff-upf DESIGN=$$design || status=1; \
	done; \
	for check in $(HANDOFF_SDC_CHECKS); do \
		IFS=: read design mode corner <<< "$$check"; \
		$(MAKE) --no-print-directory check-handoff-sdc DESIGN=$$design MODE=$$mode CORNER=$$corner \
			| grep -E "^handoff .*(PASS|FAIL|worst)" || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check handoff: FAIL"; exit 1; fi; \
	echo "check handoff: PASS, every file of $(HANDOFF) reads in its tool"

check-handoff-layout:
	@mkdir -p $(CHECKS)/handoff
	@log=$(CHECKS)/handoff/$(DESIGN).layout.log; \
	CHECK_OUTLINE=$(CHECKS)/handoff/$(DESIGN).outline DESIGN=$(DESIGN) HANDOFF_DIR=$(CHECK_DIR) \
		$(OPENROAD) scripts/check_handoff_layout.tcl > $$log 2>&1 || true; \
	grep "^handoff (" $$log || tail -n 5 $$log; \
	grep -q "^handoff ($(DESIGN) layout): PASS" $$log

check-handoff-gds:
	@$$PYTHON_EXE scripts/check_handoff_gds.py $(CHECK_DIR)/$(DESIGN).gds --design $(DESIGN) --outline $(OUTLINE) \
		$(if $(filter xeq_column,$(DESIGN)),--macro xeq_tile=8)

# Hold the power intent's port supplies and clamps to the cells of the netlist with supply pins
CHECK_UPF ?= $(CHECK_DIR)/$(DESIGN).upf
check-handoff-upf:
	@mkdir -p $(CHECKS)/handoff
	@test -f $(CHECKS)/handoff/cells.json || \
		$(PYTHON) scripts/cell_models.py --out $(CHECKS)/handoff/cells.v --json $(CHECKS)/handoff/cells.json
	@$(PYTHON) scripts/check_handoff_upf.py --design $(DESIGN) --upf $(CHECK_UPF) --netlist $(CHECK_DIR)/$(DESIGN).pg.v \
		--cells $(CHECKS)/handoff/cells.json $(if $(filter xeq_column,$(DESIGN)),--block $(CHECK_DIR)/xeq_tile.v)

check-handoff-sdc:
	@mkdir -p $(CHECKS)/handoff
	@log=$(CHECKS)/handoff/$(DESIGN).$(MODE).$(CORNER).log; \
	DESIGN=$(DESIGN) MODE=$(MODE) CORNER=$(CORNER) HANDOFF_DIR=$(HANDOFF) $(if $(CHECK_SDC),CHECK_SDC=$(CHECK_SDC)) \
		timeout $(STA_TIMEOUT) sta -no_init -no_splash -exit scripts/check_handoff.tcl > $$log 2>&1 || true; \
	grep -E "^(handoff|Error)" $$log || tail -n 5 $$log; \
	grep -q "^handoff ($(DESIGN) $(MODE)): PASS" $$log

fault-handoff: fault-handoff-upf fault-handoff-upf-ports fault-handoff-gds
	@mkdir -p $(FAULTS)/$@
	$(PYTHON) tests/cases/drop_port_delay.py $(HANDOFF)/xeq_tile.func.slow.sdc $(FAULTS)/$@/xeq_tile.func.slow.sdc
	$(call expect_failure,$@,check-handoff-sdc CHECKS=$(FAULTS)/$@ DESIGN=xeq_tile MODE=func CORNER=slow \
		CHECK_SDC=$(FAULTS)/$@/xeq_tile.func.slow.sdc,handoff .* FAIL. check_setup reports)

# The column's power intent without its VSS port, beside the column's own abstract and netlist
fault-handoff-upf:
	@mkdir -p $(FAULTS)/$@
	ln -sf $(abspath $(HANDOFF)/xeq_tile.lef $(HANDOFF)/xeq_column.lef $(HANDOFF)/xeq_column.pg.v) $(FAULTS)/$@/
	grep -v "^create_supply_port VSS" $(HANDOFF)/xeq_column.upf > $(FAULTS)/$@/xeq_column.upf
	$(call expect_failure,$@,check-handoff-layout CHECKS=$(FAULTS)/$@ CHECK_DIR=$(FAULTS)/$@ DESIGN=xeq_column,names port VSS. which it never creates)

# The column's power intent that leaves the head's ports on the domain default, VDD_COL, and names no clamp
fault-handoff-upf-ports:
	$(call expect_failure,$@,check-handoff-upf CHECKS=$(FAULTS)/$@ DESIGN=xeq_column \
		CHECK_UPF=tests/cases/column_upf_default_ports.upf,port spine_down_data is on VDD_COL in the power intent)

# The tile's layout held to an abstract one row (1.08 um) taller
fault-handoff-gds:
	@mkdir -p $(FAULTS)/$@
	awk '/^ *SIZE/ { printf "%.3f %.3f\n", $$2, $$4 + 1.08; found = 1; exit } END { exit !found }' \
		$(HANDOFF)/xeq_tile.lef > $(FAULTS)/$@/xeq_tile.outline
	$(call expect_failure,$@,check-handoff-gds DESIGN=xeq_tile OUTLINE=$(FAULTS)/$@/xeq_tile.outline,handoff .xeq_tile gds.: FAIL. layout [0-9.]+ x [0-9.]+ um. abstract [0-9.]+ x $$(awk '{ print $$2 }' $(FAULTS)/$@/xeq_tile.outline) um)
