# top level: partition abstract, floorplan, power grid and placement

TOP_THREADS ?= 10
ACCUM_ABSTRACT := $(ACCUM)/abstract
TOP_SDC_FILE := constraints/pmon.func.sdc

# Timing views of the routed partition, from its extracted parasitics with the tree in place, one
# corner a session; the top's clock tree and everything after it use these
ACCUM_VIEWS := $(ACCUM)/views
ACCUM_VIEWS_KEY := $(call key,flow/top/corner.tcl flow/top/views.tcl,$(ACCUM_finish_KEY))
ACCUM_VIEWS_STAMP := $(ACCUM_VIEWS)/stamps/views.$(ACCUM_VIEWS_KEY)
$(ACCUM_VIEWS_STAMP): | $(ACCUM_finish_STAMP)
	@mkdir -p $(ACCUM_VIEWS)/stamps $(ACCUM_VIEWS)/logs
	@rm -f $(ACCUM_VIEWS)/stamps/views.*
	@echo "pmon_accum views"
	for corner in SS FF TT; do \
	  TOP_THREADS=$(TOP_THREADS) CORNER=$$corner VIEW_DIR=$(ACCUM_VIEWS) ACCUM_FINAL=$(ACCUM)/final \
	    $(OPENROAD) -no_init -no_splash -exit flow/top/views.tcl \
	    > $(ACCUM_VIEWS)/logs/views_$$corner.log 2>&1 \
	    || { tail -30 $(ACCUM_VIEWS)/logs/views_$$corner.log; exit 1; }; \
	done
	@touch $@

# Every stage of the top reads the routed partition's LEF, whose obstructions cover all of its
# wiring, and its timing views. The placed partition's abstract gives only an early look.
TOP_ENV := LEVEL=pmon BUILD_DIR=$(TOP) THREADS=$(TOP_THREADS) TOP_THREADS=$(TOP_THREADS) \
  ABSTRACT_DIR=$(ACCUM_VIEWS)

# The placed partition's abstract, for an early look at the top: its LEF, and one timing view per corner, each written in a session
# of its own, because with both corners loaded the fast view gets the slow clock-to-output; and
# its power at the typical corner, for the top's drop analysis.
ACCUM_ABSTRACT_KEY := $(call key,flow/top/corner.tcl flow/top/abstract.tcl,$(ACCUM_detail_place_KEY))
ACCUM_ABSTRACT_STAMP := $(ACCUM_ABSTRACT)/stamps/abstract.$(ACCUM_ABSTRACT_KEY)
$(ACCUM_ABSTRACT_STAMP): | $(ACCUM_detail_place_STAMP)
	@mkdir -p $(ACCUM_ABSTRACT)/stamps $(ACCUM_ABSTRACT)/logs
	@rm -f $(ACCUM_ABSTRACT)/stamps/abstract.*
	@echo "pmon_accum abstract"
	for corner in SS FF TT; do \
	  TOP_THREADS=$(TOP_THREADS) CORNER=$$corner ABSTRACT_DIR=$(ACCUM_ABSTRACT) \
	    ACCUM_ODB=$(ACCUM_PLACE_ODB) ACCUM_SDC=$(ACCUM_PLACE_SDC) \
	    $(OPENROAD) -no_init -no_splash -exit flow/top/abstract.tcl \
	    > $(ACCUM_ABSTRACT)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(ACCUM_ABSTRACT)/logs/abstract_$$corner.log; exit 1; }; \
	done
	@touch $@

# top stages: stage, stage before, own inputs
TOP_synth_KEY := $(pmon_SYNTH_KEY)$(ACCUM_VIEWS_KEY)
TOP_synth_STAMP := $(pmon_SYNTH_STAMP) $(ACCUM_VIEWS_STAMP)

define top_stage
TOP_$(1)_KEY := $$(call key,$(FLOW_SHARED) flow/top/level.tcl flow/top/$(1).tcl $(3),$$(TOP_$(2)_KEY))
TOP_$(1)_STAMP := $(TOP)/stamps/$(1).$$(TOP_$(1)_KEY)
$$(TOP_$(1)_STAMP): | $$(TOP_$(2)_STAMP)
	@mkdir -p $(TOP)/stamps $(TOP)/logs $(TOP)/reports
	@rm -f $(TOP)/stamps/$(1).*
	@echo "pmon $(1)"
	$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit flow/top/$(1).tcl \
	  > $(TOP)/logs/$(1).log 2>&1 || { tail -30 $(TOP)/logs/$(1).log; exit 1; }
	@touch $$@
endef

$(eval $(call top_stage,floorplan,synth,))
$(eval $(call top_stage,pdn,floorplan,))
$(eval $(call top_stage,place,pdn,scripts/scan.tcl scripts/fanout_tree.tcl flow/top/scan.tcl $(TOP_SDC_FILE)))
$(eval $(call top_stage,drop,place,flow/top/corner.tcl $(TOP_SDC_FILE)))

.PHONY: abstract-accum floorplan-top place-top check-floorplan
abstract-accum: $(ACCUM_ABSTRACT_STAMP)
floorplan-top: $(TOP_pdn_STAMP)
place-top: $(TOP_place_STAMP) $(TOP_drop_STAMP)

# floorplan and scan targets of both levels, on their placed databases
check-floorplan:
	python3 scripts/check_floorplan.py --level pmon_accum
	python3 scripts/check_floorplan.py --level pmon

# stages after placement: stage, stage before, own inputs
define top_final_stage
TOP_$(1)_KEY := $$(call key,$(FLOW_SHARED) flow/top/level.tcl flow/common/clock.tcl flow/common/repair.tcl flow/top/clock.tcl flow/top/$(1).tcl $(3),$$(TOP_$(2)_KEY)$$(ACCUM_VIEWS_KEY))
TOP_$(1)_STAMP := $(TOP)/stamps/$(1).$$(TOP_$(1)_KEY)
$$(TOP_$(1)_STAMP): | $$(TOP_$(2)_STAMP) $$(ACCUM_VIEWS_STAMP)
	@mkdir -p $(TOP)/stamps $(TOP)/logs $(TOP)/reports
	@rm -f $(TOP)/stamps/$(1).*
	@echo "pmon $(1)"
	$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit flow/top/$(1).tcl \
	  > $(TOP)/logs/$(1).log 2>&1 || { tail -30 $(TOP)/logs/$(1).log; exit 1; }
	@touch $$@
top-$(1): $$(TOP_$(1)_STAMP)
.PHONY: top-$(1)
endef

$(eval $(call top_final_stage,cts,place,$(TOP_SDC_FILE)))
$(eval $(call top_final_stage,global_route,cts,flow/top/trunk.tcl))
$(eval $(call top_final_stage,detail_route,global_route,))
$(eval $(call top_final_stage,eco,detail_route,flow/common/extract.tcl))
$(eval $(call top_final_stage,eco_route,eco,flow/common/eco_route.tcl flow/top/eco_route_detail.tcl flow/top/trunk.tcl flow/top/eco_hold.tcl flow/top/corner.tcl constraints/pmon.func.sdc constraints/pmon.shift.sdc))
$(eval $(call top_final_stage,finish,eco_route,))

# assembled GDS: the partition's own GDS under each copy; the memories have no layout in the kit
TOP_GDS := $(TOP)/final/pmon.gds
TOP_gds_KEY := $(call key,scripts/stream_gds.py,$(TOP_finish_KEY)$(ACCUM_gds_KEY))
TOP_gds_STAMP := $(TOP)/stamps/gds.$(TOP_gds_KEY)
$(TOP_gds_STAMP): | $(TOP_finish_STAMP) $(ACCUM_gds_STAMP)
	@rm -f $(TOP)/stamps/gds.*
	@echo "pmon gds"
	klayout -zz -rd def_file=$(TOP)/final/pmon.def -rd out=$(TOP_GDS) -rd top=pmon \
	  -rd lefs="$(KIT_CELL_LEFS) $(foreach macro,fakeram7_128x64 fakeram7_256x32 fakeram7_64x28,$(KIT)/lef/$(macro).lef) $(ACCUM_VIEWS)/pmon_accum.lef" \
	  -rd gds="$(KIT_CELL_GDS) $(ACCUM_GDS)" \
	  -rd allow_empty='fakeram7_.*|fakeregfile_64x64' -rd flow_home=$(FLOW_HOME) -r scripts/stream_gds.py \
	  > $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; exit 1; }
	@touch $@

.PHONY: views-accum route-top gds-top
views-accum: $(ACCUM_VIEWS_STAMP)
route-top: $(TOP_detail_route_STAMP)
gds-top: $(TOP_gds_STAMP)
