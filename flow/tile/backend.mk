# Tile clock tree, routing and finishing

.PHONY: tile-cts tile-global-route tile-route tile-final tile-eco-trial

tile-cts: $(TILE)/cts/xeq_tile.odb
tile-global-route: $(TILE)/route/xeq_tile.global.odb
tile-route: $(TILE)/route/xeq_tile.odb
tile-final: $(TILE)/final/xeq_tile.gds $(TILE_VIEWS)

$(TILE)/keys/cts.key: $(TILE)/place/xeq_tile.odb flow/common.tcl flow/tile/cts.tcl $(TILE_SDC) FORCE
	$(key)
$(TILE)/keys/global_route.key: $(TILE)/cts/xeq_tile.odb flow/common.tcl flow/tile/global_route.tcl $(TILE_SDC) FORCE
	$(key)
$(TILE)/keys/route.key: $(TILE)/route/xeq_tile.global.odb flow/common.tcl flow/tile/route.tcl FORCE
	$(key)

$(TILE)/cts/xeq_tile.odb: $(TILE)/keys/cts.key
	OUT_DIR=$(TILE) $(OPENROAD) flow/tile/cts.tcl > $(TILE)/logs/cts.log

$(TILE)/route/xeq_tile.global.odb: $(TILE)/keys/global_route.key
	OUT_DIR=$(TILE) $(OPENROAD) flow/tile/global_route.tcl > $(TILE)/logs/global_route.log

$(TILE)/route/xeq_tile.odb: $(TILE)/keys/route.key
	OUT_DIR=$(TILE) $(OPENROAD) flow/tile/route.tcl > $(TILE)/logs/route.log

# Finish: fill, final database, GDS and picture
KIT_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(TILE)/keys/finish.key: $(TILE)/route/xeq_tile.odb flow/common.tcl flow/tile/finish.tcl $(TILE_SDC) FORCE
	$(key)

$(TILE)/final/xeq_tile.odb: $(TILE)/keys/finish.key
	OUT_DIR=$(TILE) $(OPENROAD) flow/tile/finish.tcl > $(TILE)/logs/finish.log

$(TILE)/final/xeq_tile.spef: $(TILE)/final/xeq_tile.odb
	@test -f $@

# Stream the GDS from the DEF with the kit's cells
# The technology file's LEF paths count from the DEF's folder, so a copy is
# written there; streamed from elsewhere, the GDS loses its vias.
$(TILE)/final/xeq_tile.gds: $(TILE)/final/xeq_tile.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(TILE)/final/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(TILE)/final
	klayout -zz -rd design_name=xeq_tile -rd in_def=$(TILE)/final/xeq_tile.def -rd in_files="$(KIT_GDS)" \
		-rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(TILE)/final/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/gds.log
	@! grep -E "ERROR|WARN" $(TILE)/logs/gds.log
	$(IMAGE) -rd design=$(TILE)/final/xeq_tile.def -rd lefs="$(KIT_LEFS)" \
		-rd out=$(TILE)/reports/final.png > $(TILE)/logs/final_image.log

# Hold ECO trial on a copy of the routed tile (R11); not part of the build
tile-eco-trial: $(TILE)/route/xeq_tile.odb
	mkdir -p $(BUILD)/trials/xeq_tile/route $(BUILD)/trials/xeq_tile/reports $(BUILD)/trials/xeq_tile/logs
	cp $< $(BUILD)/trials/xeq_tile/route/
	OUT_DIR=$(BUILD)/trials/xeq_tile $(OPENROAD) flow/tile/eco.tcl > $(BUILD)/trials/xeq_tile/logs/eco.log
