# ===========================================================================
# flow.mk
# Layout targets from floorplan to the final GDS
# ===========================================================================

LAYOUT_HOOKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LAYOUT_HOOKS)/../tools/pnr.mk

LAYOUT_DIR     ?= $(abspath build/layout)
LAYOUT_NETLIST ?= build/synth/lysekil_awc.v
LAYOUT_SDC     ?= constraints/lysekil_awc_func.sdc
LAYOUT_RESULTS  = $(LAYOUT_DIR)/results/asap7/lysekil_awc/base
LAYOUT_REPORTS  = $(LAYOUT_DIR)/reports/asap7/lysekil_awc/base
LAYOUT_STAMPS   = $(LAYOUT_DIR)/stamps
LAYOUT_FINAL    = $(LAYOUT_DIR)/final
LAYOUT_VIEWER  ?= openroad
LAYOUT_THREADS ?= 8
LAYOUT_STREAM_VIEWER ?= klayout

# The kit's own list bars the scan flops, which the flow needs, and misses
# DFFHQx4, which has no scan twin. It goes on the command line because the
# platform's settings overwrite the design's. Repair once put a CKINVDCx16
# on a scan link, which the chain scripts, tracing through BUF and INV
# cells only, then lost.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* CKINVDC*

# Fillers go in after routing, so they are the kinds without metal of their
# own: decaps there could break spacing to the wires. Each threshold's rows
# need their own. The platform adds its decaps to the design's list, so
# this one goes on the command line too.
LAYOUT_FILL_CELLS = $(foreach flavor,L R SL,FILLERxp5_ASAP7_75t_$(flavor) FILLER_ASAP7_75t_$(flavor))

# Hooks that the stock flow lists as inputs of its steps
LAYOUT_TRACKED_HOOKS = pins.tcl macros.tcl taps.tcl grid.tcl clock_layers.tcl

# The netlist and SDC copies and the tracked hooks are marked old, so that
# only the stamps below decide what is built again.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_HOOKS)/config.mk \
  WORK_HOME=$(LAYOUT_DIR) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  NUM_CORES=$(LAYOUT_THREADS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  FILL_CELLS='$(LAYOUT_FILL_CELLS)' \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v \
  -o $(LAYOUT_RESULTS)/1_2_yosys.sdc \
  $(addprefix -o $(LAYOUT_HOOKS)/,$(LAYOUT_TRACKED_HOOKS))

LAYOUT_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
                3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
                4_1_cts 5_1_grt 5_2_route 6_final

.PHONY: layout-floorplan layout-place layout-cts layout-grt layout-route layout-final \
        layout-stamps layout-def layout-picture layout-report layout-clean layout-force

# ---------------------------------------------------------------------------
# Stamps
# ---------------------------------------------------------------------------

# Each step is built again when the checksum of its inputs changes, not
# their dates: the hooks it runs and the settings it reads. A changed stamp
# removes the step's database, and the stock flow goes on from there.
LAYOUT_SETTINGS = CORE_PERIOD_PS DIE_AREA CORE_AREA ASAP7_USE_VT MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
  REMOVE_ABC_BUFFERS PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GPL_KEEP_OVERFLOW \
  DONT_USE_CELLS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT CTS_ARGS \
  SKIP_CTS_REPAIR_TIMING MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  ROUTED_HOLD_SLACK_MARGIN GLOBAL_ROUTE_ARGS DETAILED_ROUTE_ARGS FILL_CELLS GDS_ALLOW_EMPTY \
  SKIP_LAST_GASP SKIP_INCREMENTAL_REPAIR ROUTED_SETUP_SLACK_MARGIN

# $(1) stamp, $(2) database it removes, $(3) hooks, $(4) settings
define layout-stamp
$(LAYOUT_STAMPS)/$(1).sum: layout-force | $(LAYOUT_STAMPS)/settings.txt
	@cd $(LAYOUT_HOOKS) && { sha1sum $(3) /dev/null; \
	  for name in $(4); do grep "^$$$$name:" $(LAYOUT_STAMPS)/settings.txt; done; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "layout: $(1) changed"; fi

$(LAYOUT_RESULTS)/$(2): $(LAYOUT_STAMPS)/$(1).sum
	rm -f $$@
endef

$(eval $(call layout-stamp,floorplan,2_1_floorplan.odb,\
  scan_swap.tcl synchronizers.tcl shift.sdc pins.tcl geometry.tcl query.tcl pins/south.txt pins/north.txt,\
  CORE_PERIOD_PS DIE_AREA CORE_AREA ASAP7_USE_VT REMOVE_ABC_BUFFERS DONT_USE_CELLS))
$(eval $(call layout-stamp,macros,2_2_floorplan_macro.odb,\
  macros.tcl regions.tcl geometry.tcl query.tcl,))
$(eval $(call layout-stamp,taps,2_3_floorplan_tapcell.odb,\
  taps.tcl spares.tcl geometry.tcl,MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y))
$(eval $(call layout-stamp,grid,2_4_floorplan_pdn.odb,\
  grid.tcl,))
$(eval $(call layout-stamp,scan,3_1_place_gp_skip_io.odb,\
  scan_stitch.tcl query.tcl,PLACE_DENSITY))
$(eval $(call layout-stamp,global_place,3_3_place_gp.odb,\
  scan_enable.tcl synchronizers.tcl query.tcl,PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GPL_KEEP_OVERFLOW))
$(eval $(call layout-stamp,detail_place,3_5_place_dp.odb,\
  region_members.tcl place_timing.tcl scan_enable_lock.tcl spare_repeaters.tcl query.tcl placement_report.tcl stage_report.tcl,\
  SETUP_SLACK_MARGIN TNS_END_PERCENT SKIP_LAST_GASP))
$(eval $(call layout-stamp,cts,4_1_cts.odb,\
  clock_tree.tcl clock_balance.tcl clock_query.tcl clock_layers.tcl clock_timing.tcl clock_report.tcl shift.sdc \
  scan_reorder.tcl synchronizers.tcl spare_repeaters.tcl \
  stage_report.tcl query.tcl $(abspath $(LAYOUT_SDC)),\
  CTS_ARGS SKIP_CTS_REPAIR_TIMING SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT SKIP_LAST_GASP))
$(eval $(call layout-stamp,global_route,5_1_grt.odb,\
  clock_layers.tcl clock_query.tcl global_route_report.tcl clock_slew_repair.tcl clock_report.tcl stage_report.tcl,\
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER GLOBAL_ROUTE_ARGS \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SKIP_LAST_GASP SKIP_INCREMENTAL_REPAIR))
$(eval $(call layout-stamp,detail_route,5_2_route.odb,\
  route_timing.tcl scan_enable_lock.tcl clock_late_sinks.tcl clock_routed_slew.tcl clock_query.tcl threshold_recovery.tcl \
  query.tcl clock_report.tcl stage_report.tcl,DETAILED_ROUTE_ARGS ROUTED_HOLD_SLACK_MARGIN ROUTED_SETUP_SLACK_MARGIN))
$(eval $(call layout-stamp,fill,5_3_fillcell.odb,,FILL_CELLS))
$(eval $(call layout-stamp,final,6_1_fill.odb,\
  top_layers.tcl final_timing.tcl clock_report.tcl stage_report.tcl,GDS_ALLOW_EMPTY))

LAYOUT_STAMP_FILES = $(addprefix $(LAYOUT_STAMPS)/,$(addsuffix .sum,floorplan macros taps grid \
  scan global_place detail_place cts global_route detail_route fill final))

# The settings as the stock flow reads them, platform defaults included
$(LAYOUT_STAMPS)/settings.txt: layout-force
	@mkdir -p $(@D)
	@$(LAYOUT_FLOW) $(addprefix print-,$(LAYOUT_SETTINGS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A changed netlist or SDC starts the layout again from its first step.
$(LAYOUT_RESULTS)/1_2_yosys.v: layout-force
	@mkdir -p $(@D)
	@if ! cmp -s $(LAYOUT_NETLIST) $@; then cp $(LAYOUT_NETLIST) $@; rm -f $(LAYOUT_RESULTS)/1_synth.odb; \
	  echo "layout: netlist changed"; fi

$(LAYOUT_RESULTS)/1_2_yosys.sdc: layout-force
	@mkdir -p $(@D)
	@if ! cmp -s $(LAYOUT_SDC) $@; then cp $(LAYOUT_SDC) $@; rm -f $(LAYOUT_RESULTS)/1_synth.odb; \
	  echo "layout: SDC changed"; fi

layout-stamps: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc \
  $(LAYOUT_STAMPS)/settings.txt $(LAYOUT_STAMP_FILES) \
  $(addprefix $(LAYOUT_RESULTS)/,2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb \
    2_4_floorplan_pdn.odb 3_1_place_gp_skip_io.odb 3_3_place_gp.odb 3_5_place_dp.odb 4_1_cts.odb \
    5_1_grt.odb 5_2_route.odb 5_3_fillcell.odb 6_1_fill.odb)

layout-force:

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Only the router reads its own databases, so every step is also kept as DEF.
define layout-write-def
	cd $(LAYOUT_RESULTS) && for stage in $(LAYOUT_STAGES); do \
	  if [ -f $$stage.odb ] && [ ! $$stage.def -nt $$stage.odb ]; then \
	    echo "read_db $$stage.odb; write_def $$stage.def" > $(LAYOUT_DIR)/write_def.tcl; \
	    $(OPENROAD_EXE) -no_init -exit $(LAYOUT_DIR)/write_def.tcl > /dev/null || exit 1; \
	  fi; \
	done
endef

# The placement is drawn from its DEF with the regions in color, the
# routed layout from its GDS, whose wires the DEF viewer leaves out.
define layout-draw-placement
	cd $(LAYOUT_DIR) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_RESULTS)/3_5_place_dp.def \
	  LAYOUT_PNG=$(LAYOUT_DIR)/lysekil_awc_place.png \
	  $(LAYOUT_VIEWER) -no_init -exit $(LAYOUT_HOOKS)/picture.tcl > $(LAYOUT_DIR)/picture.log
endef

# The placement picture colours each cell by its unit, which the netlist
# gives, and marks the macros and pin groups.
define layout-draw-units
	$(LAYOUT_STREAM_VIEWER) -zz -rd def_file=$(LAYOUT_FINAL)/lysekil_awc.def \
	  -rd netlist=$(LAYOUT_FINAL)/lysekil_awc.v -rd png=$(LAYOUT_DIR)/lysekil_awc_placement.png \
	  -r $(LAYOUT_HOOKS)/placement_picture.py > $(LAYOUT_DIR)/placement_picture.log
endef

define layout-draw-routes
	$(LAYOUT_STREAM_VIEWER) -zz -rd gds=$(LAYOUT_FINAL)/lysekil_awc.gds \
	  -rd png=$(LAYOUT_DIR)/lysekil_awc_route.png -r $(LAYOUT_HOOKS)/route_picture.py
endef

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

layout-floorplan: layout-stamps
	$(LAYOUT_FLOW) floorplan
	$(layout-write-def)

layout-place: layout-stamps
	$(LAYOUT_FLOW) place
	$(layout-write-def)
	$(layout-draw-placement)

layout-cts: layout-stamps
	$(LAYOUT_FLOW) cts
	$(layout-write-def)

layout-grt: layout-stamps
	$(LAYOUT_FLOW) grt
	$(layout-write-def)

layout-route: layout-stamps
	$(LAYOUT_FLOW) route
	$(layout-write-def)

# The routed design as sign-off reads it: DEF, GDS with the kit's cells
# merged, and the netlist. The stock finish merges the GDS at every call,
# so it runs only when the final DEF is newer than the GDS.
layout-final: layout-stamps
	$(LAYOUT_FLOW) $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.v
	if [ ! -f $(LAYOUT_RESULTS)/6_final.gds ] || [ $(LAYOUT_RESULTS)/6_final.def -nt $(LAYOUT_RESULTS)/6_final.gds ]; then \
	  $(LAYOUT_FLOW) do-gds; fi
	$(layout-write-def)
	mkdir -p $(LAYOUT_FINAL)
	for kind in def gds v; do \
	  cmp -s $(LAYOUT_RESULTS)/6_final.$$kind $(LAYOUT_FINAL)/lysekil_awc.$$kind || \
	    cp $(LAYOUT_RESULTS)/6_final.$$kind $(LAYOUT_FINAL)/lysekil_awc.$$kind; \
	done
	if [ ! -f $(LAYOUT_DIR)/lysekil_awc_route.png ] || \
	   [ $(LAYOUT_FINAL)/lysekil_awc.gds -nt $(LAYOUT_DIR)/lysekil_awc_route.png ]; then $(layout-draw-routes); fi
	if [ ! -f $(LAYOUT_DIR)/lysekil_awc_placement.png ] || \
	   [ $(LAYOUT_FINAL)/lysekil_awc.def -nt $(LAYOUT_DIR)/lysekil_awc_placement.png ]; then $(layout-draw-units); fi

layout-def:
	$(layout-write-def)

layout-picture: layout-def
	$(layout-draw-placement)
	if [ -f $(LAYOUT_FINAL)/lysekil_awc.gds ]; then $(layout-draw-routes); $(layout-draw-units); fi

# The reports are written by the last placement step, which is run again.
layout-report:
	$(LAYOUT_FLOW) do-3_5_place_dp

layout-clean:
	rm -rf $(LAYOUT_DIR)
