# Tile clock tree, routing and finishing

.PHONY: tile-cts tile-global-route tile-route tile-final tile-eco-trial

tile-cts: $(TILE)/cts/xeq_tile.odb
tile-global-route: $(TILE)/route/xeq_tile.global.odb
tile-route: $(TILE)/route/xeq_tile.odb
tile-final: $(TILE)/final/xeq_tile.gds $(TILE_VIEWS)

$(TILE)/keys/cts.key: $(TILE)/place/xeq_tile.odb flow/common.tcl flow/tile/hold.tcl flow/tile/cts.tcl $(TILE_SDC) FORCE
	$(key)
$(TILE)/keys/global_route.key: $(TILE)/cts/xeq_tile.odb flow/common.tcl flow/tile/hold.tcl flow/tile/global_route.tcl $(TILE_SDC) FORCE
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

$(TILE)/final/xeq_tile.spef $(TILE)/final/xeq_tile.def: $(TILE)/final/xeq_tile.odb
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

# Placement picture of the final tile by function; not part of the build
.PHONY: tile-picture
tile-picture: $(TILE)/reports/function.png

$(TILE)/reports/function.png: $(TILE)/final/xeq_tile.def flow/tile/picture.py
	@$(MAKE) --no-print-directory tile-picture-on PICTURE_DEF=$< PICTURE=$@ PICTURE_LOG=$(TILE)/logs/picture.log

tile-picture-on:
	klayout -zz -r flow/tile/picture.py -rd design=$(PICTURE_DEF) -rd lefs="$(KIT_LEFS)" -rd out=$(PICTURE) \
		> $(PICTURE_LOG) 2>&1 || { tail -n 1 $(PICTURE_LOG); exit 1; }
	@tail -n 1 $(PICTURE_LOG)

# Bad inputs for the picture: no components, no crossbar names, a cell in two classes and
# no folder for the PNG
.PHONY: tile-picture-on fault-tile-picture fault-tile-picture-empty fault-tile-picture-rules \
	fault-tile-picture-overlap fault-tile-picture-write
fault-tile-picture: fault-tile-picture-empty fault-tile-picture-rules fault-tile-picture-overlap \
		fault-tile-picture-write
	@echo "tile picture faults: PASS, the picture failed on every bad input"

fault-tile-picture-empty:
	@mkdir -p $(FAULTS)/$@
	$(call expect_failure,$@,tile-picture-on PICTURE_DEF=tests/cases/tile_no_components.def \
		PICTURE=$(FAULTS)/$@/function.png PICTURE_LOG=$(FAULTS)/$@/picture.log,tile picture: FAIL. .* has no components)

# Rename every crossbar instance and net, so the crossbar rules match nothing
fault-tile-picture-rules: $(TILE)/final/xeq_tile.def
	@mkdir -p $(FAULTS)/$@
	sed 's/crossbar/xbar/g' $< > $(FAULTS)/$@/xeq_tile.def
	$(call expect_failure,$@,tile-picture-on PICTURE_DEF=$(FAULTS)/$@/xeq_tile.def \
		PICTURE=$(FAULTS)/$@/function.png PICTURE_LOG=$(FAULTS)/$@/picture.log,tile picture: FAIL. no cell matches the rules for crossbar flops)

# Give one tap cell a clock buffer's name
fault-tile-picture-overlap: $(TILE)/final/xeq_tile.def
	@mkdir -p $(FAULTS)/$@
	sed '0,/^ *- PHY_EDGE_ROW_[0-9_A-Za-z]* TAPCELL/s//    - clkbuf_edge TAPCELL/' $< > $(FAULTS)/$@/xeq_tile.def
	$(call expect_failure,$@,tile-picture-on PICTURE_DEF=$(FAULTS)/$@/xeq_tile.def \
		PICTURE=$(FAULTS)/$@/function.png PICTURE_LOG=$(FAULTS)/$@/picture.log,tile picture: FAIL. 1 cells match more than one rule)

fault-tile-picture-write: $(TILE)/final/xeq_tile.def
	@mkdir -p $(FAULTS)/$@
	rm -rf $(FAULTS)/$@/missing
	$(call expect_failure,$@,tile-picture-on PICTURE_DEF=$< \
		PICTURE=$(FAULTS)/$@/missing/function.png PICTURE_LOG=$(FAULTS)/$@/picture.log,tile picture: FAIL. .*function.png)
