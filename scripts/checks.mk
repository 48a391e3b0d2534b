# Project checks and simulations

.PHONY: check-models check-scan check-powercycle check-reset-x check-slvt check-flat check-faults \
	check-models-on fault-models fault-scan-cut fault-scan-held fault-scan-clock fault-scan-capture \
	fault-scan-gate fault-powercycle fault-powercycle-rail fault-powercycle-supply fault-reset-x fault-slvt \
	fault-flat-setup fault-flat-hold fault-bumps check-clock-arcs fault-clock-arcs

# Databases or netlists to check, the placed ones unless given, for example
# make check-scan COLUMN_DB=build/xeq_column/final/xeq_column.odb TILE_DB=build/xeq_tile/final/xeq_tile.odb
COLUMN_DB ?= $(COLUMN)/place/xeq_column.odb
TILE_DB ?= $(TILE)/place/xeq_tile.odb

CHECKS ?= $(BUILD)/checks
NETLISTS := $(BUILD)/checks/netlists
FAULTS := $(BUILD)/checks/faults
MODELS := $(CHECKS)/cells/asap7_cells.v
PYTHON := python3
IVERILOG := iverilog -g2012
SIM_TIMEOUT := 3600
STA_TIMEOUT := 3600

# Write the netlists of the databases when stale, and cell models that cover them
define netlists
	column=$$($(PYTHON) scripts/netlist.py $(COLUMN_DB) $(NETLISTS)); \
	tile=$$($(PYTHON) scripts/netlist.py $(TILE_DB) $(NETLISTS)); \
	$(PYTHON) scripts/cell_models.py --out $(MODELS) --json $(MODELS:.v=.json) $$column $$tile
endef

# Run a testbench and pass only on its own verdict line
define simulate
	timeout $(SIM_TIMEOUT) vvp -n $1 $2 | tee $3; \
	grep -q "^$4: PASS" $3 || { echo "$4: FAIL, no PASS verdict in $3"; exit 1; }
endef

# Cell models, compiled once on their own
check-models:
	$(PYTHON) scripts/cell_models.py --out $(MODELS) --json $(MODELS:.v=.json)
	$(IVERILOG) -o $(MODELS:.v=.vvp) $(MODELS)
	@echo "cell models: PASS, $(MODELS) compiles"

# Scan shift and one capture through every chain
check-scan:
	@mkdir -p $(CHECKS)/scan
	@$(netlists); \
	$(PYTHON) scripts/scan_chains.py --column $$column --tile $$tile --cells $(MODELS:.v=.json) \
		--netlists $(NETLISTS) --out $(CHECKS)/scan; \
	echo "scan shift: compiling $$column with $$tile"; \
	$(IVERILOG) -o $(CHECKS)/scan/scan_shift.vvp -s scan_shift_tb -I $(CHECKS)/scan \
		$(MODELS) $$tile $$column tests/sim/scan_shift_tb.sv; \
	$(call simulate,$(CHECKS)/scan/scan_shift.vvp,,$(CHECKS)/scan/scan_shift.log,scan shift)

# Power cycle and reset from unknown state, one testbench in two modes
# They run on the hand-off netlists: those in build/handoff when no database is given, or those
# that make handoff writes from a final database that is given. A netlist or another database
# is simulated as given.
power_netlist = $(if $(filter file,$(origin $1)),$(or $(wildcard $3),$($1)),$(if $(filter $2,$($1)),$3,$($1)))
POWER_TILE := $(call power_netlist,TILE_DB,$(TILE)/final/xeq_tile.odb,$(HANDOFF)/xeq_tile.v)
POWER_COLUMN := $(call power_netlist,COLUMN_DB,$(COLUMN)/final/xeq_column.odb,$(HANDOFF)/xeq_column.v)
# The supplies of the column's cells come from the supply table written with the netlist of
# a database, or else from the netlist with supply pins beside the column netlist or in the
# hand-off set. A synthesized column has no cells in the channels, and none on the rail.
COLUMN_SUPPLIES ?= $(if $(filter %.odb,$(POWER_COLUMN)),$(basename $(call netlist_of,$(POWER_COLUMN))).supplies,$\
	$(if $(filter $(COLUMN)/synth/%,$(POWER_COLUMN)),synthesized,$\
	$(or $(wildcard $(POWER_COLUMN:.v=.pg.v)),$(HANDOFF)/xeq_column.pg.v)))
POWER_HANDOFF := $(filter $(HANDOFF)/%,$(POWER_TILE) $(POWER_COLUMN) $(COLUMN_SUPPLIES))

$(CHECKS)/power/power_cycle.vvp: FORCE $(POWER_HANDOFF)
	@mkdir -p $(@D)
	@column=$$($(PYTHON) scripts/netlist.py $(POWER_COLUMN) $(NETLISTS)); \
	tile=$$($(PYTHON) scripts/netlist.py $(POWER_TILE) $(NETLISTS)); \
	$(PYTHON) scripts/cell_models.py --out $(MODELS) --json $(MODELS:.v=.json) $$column $$tile; \
	$(PYTHON) scripts/tile_state.py --tile $$tile --cells $(MODELS:.v=.json) --out $(@D)/tile_state.vh; \
	$(PYTHON) scripts/rail_cells.py --column $$column --supplies $(COLUMN_SUPPLIES) --cells $(MODELS:.v=.json) \
		--out $(@D)/rail_cells.vh || exit 1; \
	echo "power cycle: compiling $$column with $$tile"; \
	$(IVERILOG) -o $@ -s power_cycle_tb -I $(@D) $(MODELS) $$tile $$column tests/sim/power_cycle_tb.sv

check-powercycle: $(CHECKS)/power/power_cycle.vvp
	@$(call simulate,$<,+mode=cycle,$(CHECKS)/power/power_cycle.log,power cycle)

check-reset-x: $(CHECKS)/power/power_cycle.vvp
	@$(call simulate,$<,+mode=reset,$(CHECKS)/power/reset.log,power cycle)

# Share of SLVT cells
check-slvt:
	$(PYTHON) scripts/vt_share.py --netlists $(NETLISTS) $(TILE_DB) $(COLUMN_DB)

# Flat timing, one corner a session
# The SPEF beside each database is used where there is one, else parasitics are estimated
# from placement into the netlist folder.
TILE_SPEF ?= $(patsubst %.odb,%.spef,$(TILE_DB))
COLUMN_SPEF ?= $(patsubst %.odb,%.spef,$(COLUMN_DB))
FLAT_SDC ?= constraints/xeq_column.func.sdc

# Take a lock first, since the fault cases run side by side under make -j and share the files.
define estimate_spef
	mkdir -p $(dir $2); \
	( flock 9; \
	if [ ! -f $2 ] || [ $1 -nt $2 ]; then \
		echo "flat timing: estimating parasitics of $1"; \
		CHECK_DB=$1 CHECK_SPEF=$2 TILE_VIEW=$(TILE)/views/xeq_tile.slow.lib \
			$(OPENROAD) scripts/estimate_spef.tcl > $2.log || { tail -n 20 $2.log; exit 1; }; \
	fi ) 9> $2.lock || exit 1
endef

check-flat:
	@mkdir -p $(CHECKS)/flat
	@column=$$($(PYTHON) scripts/netlist.py $(COLUMN_DB) $(NETLISTS)); \
	tile=$$($(PYTHON) scripts/netlist.py $(TILE_DB) $(NETLISTS)); \
	kind=extracted; tile_spef=$(TILE_SPEF); column_spef=$(COLUMN_SPEF); \
	if [ ! -f $$tile_spef ] || [ ! -f $$column_spef ]; then \
		kind="estimated from placement, as no SPEF lies beside the databases"; \
		tile_spef=$${tile%.v}.estimated.spef; column_spef=$${column%.v}.estimated.spef; \
		$(call estimate_spef,$(TILE_DB),$$tile_spef); \
		$(call estimate_spef,$(COLUMN_DB),$$column_spef); \
	fi; \
	status=0; \
	for corner in slow fast; do \
		CORNER=$$corner OUT_DIR=$(CHECKS)/flat TILE_NETLIST=$$tile COLUMN_NETLIST=$$column \
			TILE_SPEF=$$tile_spef COLUMN_SPEF=$$column_spef SPEF_KIND="$$kind" FLAT_SDC=$(FLAT_SDC) \
			timeout $(STA_TIMEOUT) sta -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 \
			| tee $(CHECKS)/flat/$$corner.log | grep --line-buffered -E "^(flat timing|Error)" || status=1; \
		echo "flat timing ($$corner): $$(grep -c -E '^Warning 16(48|50)' $(CHECKS)/flat/$$corner.log) SPEF entries" \
			"not found in the netlists, log $(CHECKS)/flat/$$corner.log"; \
		grep -q "^flat timing ($$corner): PASS" $(CHECKS)/flat/$$corner.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat timing: FAIL"; exit 1; fi; \
	echo "flat timing: PASS at both corners"

# Clock tree arcs of the column's Liberty views against flat timing, one corner a session
# A corner's flat timing log is read when it is newer than the databases and their
# parasitics and already holds the clock tree lines. Otherwise the corner is timed here,
# which is always the case for typ, since check-flat leaves it out. Flat timing's own
# verdict belongs to check-flat, so only its clock tree lines are judged here. The limit
# allows for the nets from the trunk into the tiles, where the column's and the tiles'
# parasitics meet. Flat timing reads less capacitance there than the views stage (8 fF
# against 18 fF into tiles 6 and 7 at the slow corner), and its latest arrival comes
# out about 5 ps earlier at every corner.
CLOCK_ARC_CORNERS ?= slow typ fast
CLOCK_ARC_VIEWS ?= $(COLUMN)/views
CLOCK_ARC_LIMIT := 8

check-clock-arcs:
	@mkdir -p $(CHECKS)/flat
	@column=$$($(PYTHON) scripts/netlist.py $(COLUMN_DB) $(NETLISTS)); \
	tile=$$($(PYTHON) scripts/netlist.py $(TILE_DB) $(NETLISTS)); \
	for spef in $(TILE_SPEF) $(COLUMN_SPEF); do \
		[ -f $$spef ] || { echo "clock tree arcs: FAIL, $$spef not found"; exit 1; }; \
	done; \
	for corner in $(CLOCK_ARC_CORNERS); do \
		log=$(CHECKS)/flat/$$corner.log; \
		if [ $$log -nt $(COLUMN_DB) ] && [ $$log -nt $(TILE_DB) ] && [ $$log -nt $(COLUMN_SPEF) ] && \
				[ $$log -nt $(TILE_SPEF) ] && grep -q "^flat timing ($$corner): clock tree of" $$log; then \
			echo "clock tree arcs ($$corner): reading $$log"; \
		else \
			echo "clock tree arcs ($$corner): timing the column flat, log $$log"; \
			CORNER=$$corner OUT_DIR=$(CHECKS)/flat TILE_NETLIST=$$tile COLUMN_NETLIST=$$column \
				TILE_SPEF=$(TILE_SPEF) COLUMN_SPEF=$(COLUMN_SPEF) SPEF_KIND=extracted \
				timeout $(STA_TIMEOUT) sta -no_init -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1 || true; \
		fi; \
	done; \
	$(PYTHON) scripts/check_clock_arcs.py --views $(CLOCK_ARC_VIEWS) --flat $(CHECKS)/flat \
		--limit $(CLOCK_ARC_LIMIT) $(CLOCK_ARC_CORNERS)

# Bad inputs
# Each target passes only when its check fails and reports the fault.
define expect_failure
	@mkdir -p $(FAULTS)
	@echo "$1: running the check on a bad input"
	@if $(MAKE) --no-print-directory $2 > $(FAULTS)/$1.log 2>&1; then \
		echo "$1: FAIL, the check passed a bad input (log $(FAULTS)/$1.log)"; exit 1; fi
	@grep -q -E -- "$3" $(FAULTS)/$1.log || { \
		tail -n 20 $(FAULTS)/$1.log; echo "$1: FAIL, the check failed without reporting /$3/"; exit 1; }
	@echo "$1: PASS, the check failed: $$(grep -m 1 -E -- "$3" $(FAULTS)/$1.log)"
endef

# Netlist that scripts/netlist.py writes for a database
netlist_of = $(if $(filter %.odb,$1),$(NETLISTS)/$(notdir $(patsubst %/,%,$(dir $1)))/$(notdir $(1:.odb=.v)),$1)
GOOD_TILE = $$($(PYTHON) scripts/netlist.py $(TILE_DB) $(NETLISTS))
GOOD_COLUMN = $$($(PYTHON) scripts/netlist.py $(COLUMN_DB) $(NETLISTS))
GOOD_POWER_COLUMN = $$($(PYTHON) scripts/netlist.py $(POWER_COLUMN) $(NETLISTS))

check-faults: check-models fault-models fault-scan-cut fault-scan-held fault-scan-clock fault-scan-capture \
		fault-scan-gate fault-powercycle fault-powercycle-rail fault-powercycle-supply fault-reset-x fault-slvt \
		fault-flat-setup fault-flat-hold fault-bumps fault-channels fault-clock-arcs fault-handoff \
		fault-route-markers
	@echo "check faults: PASS, every check failed on its bad input"

fault-models:
	$(call expect_failure,$@,check-models-on CASE=tests/cases/unmodelled_cell.v CHECKS=$(FAULTS)/$@,no model for INVx9_ASAP7_75t_L)

# The column's route repair reads the router's marker report: a report that
# lists fewer markers than the router counted stops it
fault-route-markers:
	$(call expect_failure,$@,check-route-markers-on CASE=tests/cases/route_markers_miscount.rpt MARKERS=3,lists 2 markers, the router counted 3)

check-route-markers-on:
	tclsh flow/route_markers.tcl $(CASE) $(MARKERS)

check-models-on:
	$(PYTHON) scripts/cell_models.py --out $(MODELS) --json $(MODELS:.v=.json) $(CASE)

fault-scan-cut:
	@mkdir -p $(FAULTS)/$@
	$(PYTHON) tests/cases/cut_scan_chain.py $(GOOD_TILE) $(FAULTS)/$@/xeq_tile.v --chain 5 --position 120
	$(call expect_failure,$@,check-scan CHECKS=$(FAULTS)/$@ TILE_DB=$(FAULTS)/$@/xeq_tile.v,tile chain 5 cut after 119 flops)

fault-scan-held:
	@mkdir -p $(FAULTS)/$@
	$(PYTHON) tests/cases/unheld_clamp.py $(GOOD_COLUMN) $(FAULTS)/$@/xeq_column.v
	$(call expect_failure,$@,check-scan CHECKS=$(FAULTS)/$@ COLUMN_DB=$(FAULTS)/$@/xeq_column.v,scan shift: error .*clamp enable .* changed)

fault-scan-clock:
	@mkdir -p $(FAULTS)/$@
	$(PYTHON) tests/cases/unheld_tile_clock.py $(GOOD_COLUMN) $(FAULTS)/$@/xeq_column.v
	$(call expect_failure,$@,check-scan CHECKS=$(FAULTS)/$@ COLUMN_DB=$(FAULTS)/$@/xeq_column.v,scan shift: error .*tile clock gate enable .* changed)

fault-scan-capture:
	@mkdir -p $(FAULTS)/$@
	$(PYTHON) tests/cases/scan_enable_tile_clock.py $(GOOD_COLUMN) $(FAULTS)/$@/xeq_column.v
	$(call expect_failure,$@,check-scan CHECKS=$(FAULTS)/$@ COLUMN_DB=$(FAULTS)/$@/xeq_column.v,scan capture: error: u_tile_[0-7]/.* holds [01] after the capture edge)

fault-scan-gate:
	@mkdir -p $(FAULTS)/$@
	$(PYTHON) tests/cases/tied_gate_test_enable.py $(GOOD_TILE) $(FAULTS)/$@/xeq_tile.v
	$(call expect_failure,$@,check-scan CHECKS=$(FAULTS)/$@ TILE_DB=$(FAULTS)/$@/xeq_tile.v,offset-line clock gate .* takes its test enable from .*/H. not scan_enable)

# The power-cycle cases edit the netlist that the good run simulates, and its supplies
case_supplies = $(FAULTS)/$1/xeq_column$(if $(filter %.supplies,$(COLUMN_SUPPLIES)),.supplies,.pg.v)
power_case = $1 CHECKS=$(FAULTS)/$2 COLUMN_DB=$(FAULTS)/$2/xeq_column.v COLUMN_SUPPLIES=$(call case_supplies,$2)

fault-powercycle: $(POWER_HANDOFF)
	@mkdir -p $(FAULTS)/$@
	$(PYTHON) tests/cases/bypass_clamp.py $(GOOD_POWER_COLUMN) $(FAULTS)/$@/xeq_column.v --supplies $(COLUMN_SUPPLIES)
	$(call expect_failure,$@,$(call power_case,check-powercycle,$@),spine_up_valid is unknown)

# A buffer on the tile rail after a clamp drives on while the rail is on, so only the rail's
# unknown shows it
fault-powercycle-rail: $(POWER_HANDOFF)
	@mkdir -p $(FAULTS)/$@
	$(PYTHON) tests/cases/rail_buffer_after_clamp.py $(GOOD_POWER_COLUMN) $(FAULTS)/$@/xeq_column.v \
		--supplies $(COLUMN_SUPPLIES)
	$(call expect_failure,$@,$(call power_case,check-powercycle,$@),spine_up_valid is unknown)

# The same buffer with the supplies left as they were, which lack it
fault-powercycle-supply: $(POWER_HANDOFF)
	@mkdir -p $(FAULTS)/$@
	$(PYTHON) tests/cases/rail_buffer_after_clamp.py $(GOOD_POWER_COLUMN) $(FAULTS)/$@/xeq_column.v \
		--supplies $(COLUMN_SUPPLIES)
	rm $(call case_supplies,$@)
	$(call expect_failure,$@,check-powercycle CHECKS=$(FAULTS)/$@ COLUMN_DB=$(FAULTS)/$@/xeq_column.v \
		COLUMN_SUPPLIES=$(COLUMN_SUPPLIES),rail cells: FAIL. the supply of 1 cells cannot be read)

fault-reset-x: $(POWER_HANDOFF)
	@mkdir -p $(FAULTS)/$@
	$(PYTHON) tests/cases/open_ack_register.py $(GOOD_POWER_COLUMN) $(FAULTS)/$@/xeq_column.v --supplies $(COLUMN_SUPPLIES)
	$(call expect_failure,$@,$(call power_case,check-reset-x,$@),reg_ack is unknown)

fault-slvt:
	@mkdir -p $(FAULTS)/$@
	$(PYTHON) tests/cases/slvt_heavy.py $(GOOD_TILE) $(FAULTS)/$@/xeq_tile.v --share 40
	$(call expect_failure,$@,check-slvt CHECKS=$(FAULTS)/$@ TILE_DB=$(FAULTS)/$@/xeq_tile.v,xeq_tile is [0-9.]+% SLVT)

# The slow path is timed with the parasitics of the good databases
FAULT_TILE_SPEF = $(basename $(call netlist_of,$(TILE_DB))).estimated.spef
FAULT_COLUMN_SPEF = $(basename $(call netlist_of,$(COLUMN_DB))).estimated.spef

fault-flat-setup:
	@mkdir -p $(FAULTS)/$@
	$(PYTHON) tests/cases/slow_tile0_path.py $(GOOD_COLUMN) $(FAULTS)/$@/xeq_column.v --buffers 80
	@tile=$(GOOD_TILE); $(call estimate_spef,$(TILE_DB),$(FAULT_TILE_SPEF))
	@column=$(GOOD_COLUMN); $(call estimate_spef,$(COLUMN_DB),$(FAULT_COLUMN_SPEF))
	$(call expect_failure,$@,check-flat CHECKS=$(FAULTS)/$@ COLUMN_DB=$(FAULTS)/$@/xeq_column.v COLUMN_SPEF=$(FAULT_COLUMN_SPEF) TILE_SPEF=$(FAULT_TILE_SPEF),flat timing \(slow\): setup. worst slack .* FAIL)

fault-flat-hold:
	$(call expect_failure,$@,check-flat CHECKS=$(FAULTS)/$@ FLAT_SDC=tests/cases/flat_hold_margin.sdc,flat timing \(fast\): hold. tile 3 to tile 4 .* FAIL)

# The view as write_timing_model gives it, against the slow flat timing of the final databases
fault-clock-arcs:
	@mkdir -p $(FAULTS)/$@
	OUT_DIR=$(COLUMN) TILE_DIR=$(TILE) CORNER=slow CASE_LIB=$(FAULTS)/$@/xeq_column.slow.lib \
		$(OPENROAD) tests/cases/uncorrected_clock_arcs.tcl > $(FAULTS)/$@.case.log
	$(call expect_failure,$@,check-clock-arcs $(FINAL_DBS) CLOCK_ARC_VIEWS=$(FAULTS)/$@ CLOCK_ARC_CORNERS=slow,clock tree arcs \(slow\): clk +rise .* FAIL. .*max -[0-9.]+ ps from flat timing)

fault-bumps:
	$(call expect_failure,$@,check-bumps BUMPS_TOML=tests/cases/bumps_stale.toml,check-bumps: FAIL. .* differs)

# Column channels, on the given column database
check-channels:
	CHECK_ODB=$(COLUMN_DB) $(OPENROAD) scripts/check_channels.tcl

fault-channels:
	@mkdir -p $(FAULTS)/$@
	CHECK_ODB=$(COLUMN_DB) CASE_ODB=$(FAULTS)/$@/xeq_column.odb $(OPENROAD) tests/cases/column_narrow_channel.tcl \
		> $(FAULTS)/$@.case.log
	$(call expect_failure,$@,check-channels COLUMN_DB=$(FAULTS)/$@/xeq_column.odb,channel between u_tile_2 and u_tile_3 .* at least)

# Shift-mode endpoints that OpenSTA leaves unclocked behind the clock gates, with the gates as
# written and freed (a study, not a check: it passes whatever it counts)
.PHONY: shift-endpoints
shift-endpoints: $(TILE)/final/xeq_tile.odb $(COLUMN)/final/xeq_column.odb $(TILE)/views/xeq_tile.slow.lib
	@mkdir -p $(CHECKS)/shift
	for free in 0 1; do \
		DESIGN=xeq_tile OUT_DIR=$(TILE) REPORT_DIR=$(CHECKS)/shift GATES_FREE=$$free \
			$(OPENROAD) scripts/shift_endpoints.tcl > $(CHECKS)/shift/xeq_tile.$$free.log || exit 1; \
		DESIGN=xeq_column OUT_DIR=$(COLUMN) TILE_DIR=$(TILE) REPORT_DIR=$(CHECKS)/shift GATES_FREE=$$free \
			$(OPENROAD) scripts/shift_endpoints.tcl > $(CHECKS)/shift/xeq_column.$$free.log || exit 1; \
	done
	@cat $(CHECKS)/shift/*.txt

# Hop hold budget from flat timing of the final column at the slow and fast
# corners: each tile's mean register arrival, the worst path of each bus in
# each direction at every boundary with its clock paths parted, and the
# senders' clock-to-output (a study, not a check)
.PHONY: hop-budget
hop-budget: $(TILE)/final/xeq_tile.odb $(COLUMN)/final/xeq_column.odb
	@mkdir -p $(CHECKS)/hop
	@column=$$($(PYTHON) scripts/netlist.py $(COLUMN)/final/xeq_column.odb $(NETLISTS)); \
	tile=$$($(PYTHON) scripts/netlist.py $(TILE)/final/xeq_tile.odb $(NETLISTS)); \
	for corner in slow fast; do \
		CORNER=$$corner OUT_DIR=$(CHECKS)/hop TILE_NETLIST=$$tile COLUMN_NETLIST=$$column \
			TILE_SPEF=$(TILE)/final/xeq_tile.spef COLUMN_SPEF=$(COLUMN)/views/xeq_column.slow.spef \
			timeout $(STA_TIMEOUT) sta -no_init -no_splash -exit scripts/hop_budget.tcl \
			> $(CHECKS)/hop/$$corner.log 2>&1 & \
	done; status=0; wait -n || status=1; wait -n || status=1; \
	grep -h -E "^(hop budget|Error)" $(CHECKS)/hop/slow.log $(CHECKS)/hop/fast.log; exit $$status

# Hold slack differences behind the tile's hold repair margins, a study outside sign-off
# The column is timed flat and the tile alone in sta, on the same netlist and SPEF. The
# tile at global route and the final tile are timed in openroad, which alone can route.
# One session runs at a time, the flat one taking several GB.
MARGIN_CORNER ?= fast
MARGINS := $(CHECKS)/margins

.PHONY: hold-margins
hold-margins:
	@mkdir -p $(MARGINS)
	@tile=$$($(PYTHON) scripts/netlist.py $(TILE)/final/xeq_tile.odb $(NETLISTS)) || exit 1; \
	column=$$($(PYTHON) scripts/netlist.py $(COLUMN)/final/xeq_column.odb $(NETLISTS)) || exit 1; \
	session() { \
		log=$(MARGINS)/$$1.log; shift; \
		echo "hold margins: $$(date -u +%H:%M:%S) $$*, log $$log"; \
		timeout $(STA_TIMEOUT) "$$@" > $$log 2>&1; status=$$?; \
		grep -E "^(hold (tile|flat)|Error|\[ERROR)" $$log; \
		[ $$status -eq 0 ] || { echo "hold margins: FAIL, exit $$status, log $$log"; exit 1; }; \
	}; \
	session alone env CORNER=$(MARGIN_CORNER) TILE_NETLIST=$$tile PARASITICS=$(TILE)/final/xeq_tile.spef \
		OUT_FILE=$(MARGINS)/alone.sta sta -no_init -no_splash -exit scripts/hold_tile.tcl; \
	session flat env CORNER=$(MARGIN_CORNER) TILE_NETLIST=$$tile COLUMN_NETLIST=$$column \
		TILE_SPEF=$(TILE)/final/xeq_tile.spef COLUMN_SPEF=$(COLUMN)/views/xeq_column.slow.spef \
		OUT_FILE=$(MARGINS)/flat sta -no_init -no_splash -exit scripts/hold_flat.tcl; \
	session global env CORNER=$(MARGIN_CORNER) TILE_DB=$(TILE)/route/xeq_tile.global.odb PARASITICS=global \
		OUT_FILE=$(MARGINS)/global $(OPENROAD) scripts/hold_tile.tcl; \
	session final env CORNER=$(MARGIN_CORNER) TILE_DB=$(TILE)/final/xeq_tile.odb PARASITICS=$(TILE)/final/xeq_tile.spef \
		OUT_FILE=$(MARGINS)/final $(OPENROAD) scripts/hold_tile.tcl; \
	$(PYTHON) scripts/hold_margins.py $(MARGINS)
