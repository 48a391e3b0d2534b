# Column clock trunk, routing and finishing

.PHONY: column-trunk column-cts column-route column-final

column-trunk: $(COLUMN)/trunk/xeq_column.odb
column-cts: $(COLUMN)/cts/xeq_column.odb
column-route: $(COLUMN)/route/xeq_column.odb
column-final: $(COLUMN)/final/xeq_column.odb $(COLUMN)/final/xeq_column.gds

COLUMN_CLOCK := flow/common.tcl flow/column/head.tcl flow/column/clock.tcl
CELL_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
TILE_GDS := $(TILE)/final/xeq_tile.gds

# Stage keys
$(COLUMN)/keys/trunk.key: $(COLUMN)/place/xeq_column.odb $(TILE_VIEWS) $(COLUMN_CLOCK) \
		flow/column/trunk.tcl $(COLUMN_SDC) FORCE
	$(key)
$(COLUMN)/keys/cts.key: $(COLUMN)/trunk/xeq_column.odb $(TILE_VIEWS) $(COLUMN_CLOCK) \
		flow/column/cts.tcl $(COLUMN_SDC) FORCE
	$(key)
$(COLUMN)/keys/global_route.key: $(COLUMN)/cts/xeq_column.odb $(TILE)/views/xeq_tile.lef $(COLUMN_CLOCK) \
		flow/column/global_route.tcl FORCE
	$(key)
$(COLUMN)/keys/route.key: $(COLUMN)/route/xeq_column.global.odb $(TILE_VIEWS) $(COLUMN_CLOCK) \
		flow/column/route.tcl $(COLUMN_SDC) FORCE
	$(key)
$(COLUMN)/keys/final.key: $(COLUMN)/route/xeq_column.odb $(TILE)/views/xeq_tile.slow.lib flow/common.tcl \
		flow/column/head.tcl flow/column/finish.tcl flow/image.py FORCE
	$(key)
$(COLUMN)/keys/gds.key: $(COLUMN)/final/xeq_column.def $(TILE)/views/xeq_tile.lef $(TILE_GDS) FORCE
	$(key)

# Stages
$(COLUMN)/trunk/xeq_column.odb: $(COLUMN)/keys/trunk.key
	OUT_DIR=$(COLUMN) TILE_DIR=$(TILE) $(OPENROAD) flow/column/trunk.tcl > $(COLUMN)/logs/trunk.log
	@cat $(COLUMN)/reports/trunk_latency.txt

$(COLUMN)/cts/xeq_column.odb: $(COLUMN)/keys/cts.key
	OUT_DIR=$(COLUMN) TILE_DIR=$(TILE) $(OPENROAD) flow/column/cts.tcl > $(COLUMN)/logs/cts.log
	@cat $(COLUMN)/reports/cts_slack.txt

$(COLUMN)/route/xeq_column.global.odb: $(COLUMN)/keys/global_route.key
	OUT_DIR=$(COLUMN) TILE_DIR=$(TILE) $(OPENROAD) flow/column/global_route.tcl > $(COLUMN)/logs/global_route.log

$(COLUMN)/route/xeq_column.odb: $(COLUMN)/keys/route.key
	OUT_DIR=$(COLUMN) TILE_DIR=$(TILE) $(OPENROAD) flow/column/route.tcl > $(COLUMN)/logs/route.log
	@cat $(COLUMN)/reports/route_slack.txt

$(COLUMN)/final/xeq_column.odb: $(COLUMN)/keys/final.key
	OUT_DIR=$(COLUMN) TILE_DIR=$(TILE) $(OPENROAD) flow/column/finish.tcl > $(COLUMN)/logs/finish.log
	$(IMAGE) -rd design=$(COLUMN)/final/xeq_column.def -rd lefs="$(KIT_LEFS) $(TILE)/views/xeq_tile.lef" \
		-rd out=$(COLUMN)/reports/final.png > $(COLUMN)/logs/final_image.log

$(COLUMN)/final/xeq_column.def $(COLUMN)/final/xeq_column.sources.toml: $(COLUMN)/final/xeq_column.odb
	@test -f $@

# Stream the layout with the kit's cells and the tile's GDS
# The technology file names its LEFs relative to the DEF's folder, where
# KLayout looks for them.
$(COLUMN)/final/xeq_column.gds: $(COLUMN)/keys/gds.key
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(COLUMN)/final/xeq_column.lyt \
		--lef-files $(KIT_LEFS) $(abspath $(TILE)/views/xeq_tile.lef) --reference-dir $(abspath $(COLUMN)/final) \
		> $(COLUMN)/logs/gds.log
	klayout -zz -rd design_name=xeq_column -rd in_def=$(COLUMN)/final/xeq_column.def \
		-rd in_files="$(CELL_GDS) $(TILE_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(COLUMN)/final/xeq_column.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(COLUMN)/logs/gds.log
	@! grep -E "ERROR|WARN" $(COLUMN)/logs/gds.log

# Hand-off views of the column: LEF, Liberty and SPEF by corner, netlist
COLUMN_VIEWS := $(COLUMN)/views/xeq_column.lef $(foreach corner,$(CORNERS),$(COLUMN)/views/xeq_column.$(corner).lib)

.PHONY: column-views handoff
column-views: $(COLUMN_VIEWS)
handoff: tile-final column-final column-views

$(COLUMN)/keys/views.key: $(COLUMN)/final/xeq_column.odb $(TILE_VIEWS) flow/common.tcl flow/column/views.tcl \
		$(COLUMN_SDC) FORCE
	$(key)

$(COLUMN)/views/xeq_column.%.lib: $(COLUMN)/keys/views.key
	OUT_DIR=$(COLUMN) TILE_DIR=$(TILE) CORNER=$* $(OPENROAD) flow/column/views.tcl > $(COLUMN)/logs/views_$*.log

$(COLUMN)/views/xeq_column.lef: $(COLUMN)/views/xeq_column.slow.lib
	@test -f $@
