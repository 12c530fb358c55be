# ===========================================================================
# flow.mk
# Layout targets from floorplan through detailed placement
# ===========================================================================

LAYOUT_HOOKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LAYOUT_HOOKS)/../tools/pnr.mk

LAYOUT_DIR     ?= $(abspath build/layout)
LAYOUT_NETLIST ?= build/synth/lysekil_awc.v
LAYOUT_SDC     ?= constraints/lysekil_awc_func.sdc
LAYOUT_RESULTS  = $(LAYOUT_DIR)/results/asap7/lysekil_awc/base
LAYOUT_VIEWER  ?= openroad

# The kit's own list bars the scan flops, which the flow needs, and misses
# DFFHQx4, which has no scan twin. It goes on the command line because the
# platform's settings overwrite the design's.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*

# The netlist and SDC copies are marked old, or every call redoes synthesis.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_HOOKS)/config.mk \
  WORK_HOME=$(LAYOUT_DIR) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  NUM_CORES=8 \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v \
  -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

LAYOUT_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
                3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: layout-floorplan layout-place layout-def layout-picture layout-report layout-clean

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# A new netlist or SDC starts the layout again from its first stage.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(@D)
	cp -p $< $@
	rm -f $(LAYOUT_RESULTS)/1_synth.odb

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	mkdir -p $(@D)
	cp -p $< $@
	rm -f $(LAYOUT_RESULTS)/1_synth.odb

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# The flow tracks only some of its hooks, so a changed hook removes the
# database of its own stage, and the flow goes on from there.
define layout-stage-hooks
$(LAYOUT_RESULTS)/$(1).odb: $(addprefix $(LAYOUT_HOOKS)/,$(2))
	rm -f $$@
endef

$(eval $(call layout-stage-hooks,2_1_floorplan,config.mk scan_swap.tcl pins.tcl geometry.tcl query.tcl pins/south.txt pins/north.txt))
$(eval $(call layout-stage-hooks,2_2_floorplan_macro,macros.tcl regions.tcl geometry.tcl query.tcl))
$(eval $(call layout-stage-hooks,3_1_place_gp_skip_io,scan_stitch.tcl query.tcl))
$(eval $(call layout-stage-hooks,3_3_place_gp,scan_enable.tcl))
$(eval $(call layout-stage-hooks,3_5_place_dp,placement_report.tcl))

LAYOUT_INPUTS = $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc \
  $(foreach stage,2_1_floorplan 2_2_floorplan_macro 3_1_place_gp_skip_io 3_3_place_gp 3_5_place_dp, \
    $(LAYOUT_RESULTS)/$(stage).odb)

# Only the router reads its own databases, so every stage is also kept as DEF.
define layout-write-def
	cd $(LAYOUT_RESULTS) && for stage in $(LAYOUT_STAGES); do \
	  if [ -f $$stage.odb ] && [ ! $$stage.def -nt $$stage.odb ]; then \
	    echo "read_db $$stage.odb; write_def $$stage.def" > $(LAYOUT_DIR)/write_def.tcl; \
	    $(OPENROAD_EXE) -no_init -exit $(LAYOUT_DIR)/write_def.tcl > /dev/null || exit 1; \
	  fi; \
	done
endef

define layout-draw-picture
	cd $(LAYOUT_DIR) && QT_QPA_PLATFORM=offscreen \
	  LAYOUT_DEF=$(LAYOUT_RESULTS)/3_5_place_dp.def LAYOUT_PNG=$(LAYOUT_DIR)/lysekil_awc_place.png \
	  $(LAYOUT_VIEWER) -no_init -exit $(LAYOUT_HOOKS)/picture.tcl > $(LAYOUT_DIR)/picture.log
endef

layout-floorplan: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) floorplan
	$(layout-write-def)

layout-place: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) place
	$(layout-write-def)
	$(layout-draw-picture)

layout-def:
	$(layout-write-def)

layout-picture: layout-def
	$(layout-draw-picture)

# The report is written by the last placement step, which is run again.
layout-report:
	$(LAYOUT_FLOW) do-3_5_place_dp

layout-clean:
	rm -rf $(LAYOUT_DIR)
