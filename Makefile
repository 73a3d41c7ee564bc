SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
BUILD ?= build
export FLOW_HOME THREADS

RTL_SHARED := rtl/pmon_pkg.sv rtl/pmon_clock_gate.sv
ACCUM_RTL := $(RTL_SHARED) rtl/pmon_parity.sv rtl/pmon_regfile_64x64.sv $(sort $(wildcard rtl/pmon_accum*.sv))
TOP_RTL := $(RTL_SHARED) $(filter-out $(RTL_SHARED),$(sort $(wildcard rtl/*.sv)))
FLOW_SHARED := flow/common/setup.tcl

ACCUM := $(BUILD)/pmon_accum
TOP := $(BUILD)/pmon

# hand-off to the top-level flow
ACCUM_PLACE_ODB := $(ACCUM)/3_place.odb
ACCUM_PLACE_NETLIST := $(ACCUM)/3_place.v
ACCUM_PLACE_SDC := $(ACCUM)/3_place.sdc
TOP_SYNTH_NETLIST := $(TOP)/synth/pmon.v

# A stage runs again when its key changes. The key hashes the content of
# the stage's own inputs, the tool version and the key of the stage before,
# never file dates, because every checkout lays the files anew.
TOOL_VERSIONS := $(shell $(YOSYS) -V 2>&1; $(OPENROAD) -version 2>&1)
key = $(shell { cat $(1) || echo missing; echo '$(2) $(TOOL_VERSIONS)'; } 2>/dev/null | sha256sum | cut -c1-16)

# synthesis of one level: name, netlist folder, rtl, black boxes, macros, async flops allowed
define synth_level
$(1)_SYNTH_KEY := $$(call key,flow/synth.tcl $(3),$(4) $(5) $(6))
$(1)_SYNTH_STAMP := $(2)/stamps/synth.$$($(1)_SYNTH_KEY)
$$($(1)_SYNTH_STAMP):
	@mkdir -p $(2)/stamps $(2)/synth
	@rm -f $(2)/stamps/synth.*
	@echo "synth $(1)"
	DESIGN=$(1) OUT_DIR=$(2)/synth RTL_FILES="$(3)" BLACKBOXES="$(4)" MACROS="$(5)" \
	  ASYNC_FLOPS=$(6) CLOCK_PERIOD=1000 \
	  $(YOSYS) -c flow/synth.tcl > $(2)/synth/synth.log 2>&1 || { tail -20 $(2)/synth/synth.log; exit 1; }
	@grep -m1 -A0 'cells$$$$' $(2)/synth/stat.rpt
	@touch $$@
endef

$(eval $(call synth_level,pmon_accum,$(ACCUM),$(ACCUM_RTL),,fakeregfile_64x64,0))
# the top reads the register file's Liberty too, because the partition's
# wrapper of it is among the files that slang parses
$(eval $(call synth_level,pmon,$(TOP),$(TOP_RTL),pmon_accum,fakeram7_128x64 fakeram7_256x32 fakeram7_64x28 fakeregfile_64x64,1))

# partition stages: stage, stage before, own inputs
define accum_stage
ACCUM_$(1)_KEY := $$(call key,$(FLOW_SHARED) flow/accum/$(1).tcl $(3),$$(ACCUM_$(2)_KEY))
ACCUM_$(1)_STAMP := $(ACCUM)/stamps/$(1).$$(ACCUM_$(1)_KEY)
$$(ACCUM_$(1)_STAMP): | $$(ACCUM_$(2)_STAMP)
	@mkdir -p $(ACCUM)/stamps $(ACCUM)/logs $(ACCUM)/reports
	@rm -f $(ACCUM)/stamps/$(1).*
	@echo "pmon_accum $(1)"
	LEVEL=pmon_accum STAGE=$(1) BUILD_DIR=$(ACCUM) \
	  $(OPENROAD) -no_init -no_splash -exit flow/accum/$(1).tcl \
	  > $(ACCUM)/logs/$(1).log 2>&1 || { tail -30 $(ACCUM)/logs/$(1).log; exit 1; }
	@touch $$@
accum-$(1): $$(ACCUM_$(1)_STAMP)
.PHONY: accum-$(1)
endef

ACCUM_synth_KEY := $(pmon_accum_SYNTH_KEY)
ACCUM_synth_STAMP := $(pmon_accum_SYNTH_STAMP)

$(eval $(call accum_stage,floorplan,synth,constraints/pmon_accum.func.sdc))
$(eval $(call accum_stage,macros,floorplan,))
$(eval $(call accum_stage,pins,macros,))
$(eval $(call accum_stage,pdn,pins,))
$(eval $(call accum_stage,scan_swap,pdn,scripts/scan.tcl))
$(eval $(call accum_stage,global_place,scan_swap,scripts/scan.tcl scripts/fanout_tree.tcl))
$(eval $(call accum_stage,detail_place,global_place,))
$(eval $(call accum_stage,cts,detail_place,flow/common/clock.tcl flow/common/repair.tcl constraints/pmon_accum.func.sdc))
$(eval $(call accum_stage,global_route,cts,flow/common/clock.tcl flow/common/repair.tcl))
$(eval $(call accum_stage,detail_route,global_route,flow/common/clock.tcl))
$(eval $(call accum_stage,eco,detail_route,flow/common/extract.tcl flow/common/clock.tcl))
$(eval $(call accum_stage,finish,eco,))
$(eval $(call accum_stage,ir_estimate,detail_place,))
$(eval $(call accum_stage,ci_check,detail_place,flow/common/checks.tcl constraints/pmon_accum.shift.sdc))

# GDS of the partition: the kit's cell layouts under the routed DEF; the register files have no
# layout in the kit and stay as empty cells
KIT := $(FLOW_HOME)/platforms/asap7
KIT_CELL_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_CELL_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ACCUM_GDS := $(ACCUM)/final/pmon_accum.gds
ACCUM_gds_KEY := $(call key,scripts/stream_gds.py,$(ACCUM_finish_KEY))
ACCUM_gds_STAMP := $(ACCUM)/stamps/gds.$(ACCUM_gds_KEY)
$(ACCUM_gds_STAMP): | $(ACCUM_finish_STAMP)
	@rm -f $(ACCUM)/stamps/gds.*
	@echo "pmon_accum gds"
	klayout -zz -rd def_file=$(ACCUM)/final/pmon_accum.def -rd out=$(ACCUM_GDS) -rd top=pmon_accum \
	  -rd lefs="$(KIT_CELL_LEFS) $(KIT)/lef/fakeregfile_64x64.lef" -rd gds="$(KIT_CELL_GDS)" \
	  -rd allow_empty='fakeregfile_64x64' -rd flow_home=$(FLOW_HOME) -r scripts/stream_gds.py \
	  > $(ACCUM)/logs/gds.log 2>&1 || { tail -20 $(ACCUM)/logs/gds.log; exit 1; }
	@touch $@

.PHONY: all synth-accum place-accum route-accum gds-accum ir-accum synth-top ci-flow clean-accum clean-top
all: place-accum synth-top
synth-accum: $(pmon_accum_SYNTH_STAMP)
place-accum: $(ACCUM_detail_place_STAMP)
ir-accum: $(ACCUM_ir_estimate_STAMP)
synth-top: $(pmon_SYNTH_STAMP)
ci-flow: $(ACCUM_ci_check_STAMP)
route-accum: $(ACCUM_detail_route_STAMP)
gds-accum: $(ACCUM_gds_STAMP)

clean-accum:
	rm -rf $(ACCUM)
clean-top:
	rm -rf $(TOP)/synth $(TOP)/stamps/synth.*

-include flow/top.mk
-include flow/handoff.mk

# every bench run on the synthesized and the final netlists of both levels, two-state, from random
# register values
.PHONY: bench-netlists
bench-netlists:
	python3 scripts/netlist_bench.py --view synth --build $(BUILD)/netlist_bench --top-netlist $(TOP)/synth/pmon.v \
	  --partition-netlist $(ACCUM)/synth/pmon_accum.v --seeds 1 2 3
	python3 scripts/netlist_bench.py --view final --build $(BUILD)/netlist_bench --top-netlist $(TOP)/final/pmon.v \
	  --partition-netlist $(ACCUM)/final/pmon_accum.v --seeds 1 2 3

# every level from this checkout to GDS, the sign-off command on each, and the project's own
# checks; hours of work, outside CI
.PHONY: signoff
signoff:
	THREADS=$(THREADS) bash scripts/signoff.sh
