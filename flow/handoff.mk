# hand-off views of both levels, from their final databases

STA ?= sta
KLAYOUT ?= klayout
HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_TOOLS := $(shell $(STA) -version 2>&1; $(KLAYOUT) -v 2>&1)

# The views come from the flow's own final databases, which are built first. Naming the final
# folders on the command line takes those folders as they stand, and the content of their files
# then keys the views.
HANDOFF_TOP_FINAL ?= $(TOP)/final
HANDOFF_ACCUM_FINAL ?= $(ACCUM)/final
HANDOFF_ACCUM_VIEWS ?= $(ACCUM_VIEWS)

HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP_FINAL)/,pmon.odb pmon.gds pmon.v pmon.spef pmon.sdc)
HANDOFF_ACCUM_FILES := $(addprefix $(HANDOFF_ACCUM_FINAL)/,pmon_accum.gds pmon_accum.v pmon_accum.spef pmon_accum.sdc) \
  $(addprefix $(HANDOFF_ACCUM_VIEWS)/,pmon_accum.lef pmon_accum_SS.lib pmon_accum_FF.lib)

ifeq ($(origin HANDOFF_TOP_FINAL)$(origin HANDOFF_ACCUM_FINAL)$(origin HANDOFF_ACCUM_VIEWS),filefilefile)
HANDOFF_ACCUM_SOURCE := $(ACCUM_gds_KEY)$(ACCUM_VIEWS_KEY)
HANDOFF_TOP_SOURCE := $(TOP_gds_KEY)$(HANDOFF_ACCUM_SOURCE)
HANDOFF_ACCUM_BUILT := $(ACCUM_gds_STAMP) $(ACCUM_VIEWS_STAMP)
HANDOFF_TOP_BUILT := $(TOP_gds_STAMP) $(HANDOFF_ACCUM_BUILT)
else
HANDOFF_ACCUM_SOURCE := $(call key,$(HANDOFF_ACCUM_FILES),)
HANDOFF_TOP_SOURCE := $(call key,$(HANDOFF_TOP_FILES),)$(HANDOFF_ACCUM_SOURCE)
HANDOFF_ACCUM_BUILT := $(HANDOFF_ACCUM_FILES)
HANDOFF_TOP_BUILT := $(HANDOFF_TOP_FILES) $(HANDOFF_ACCUM_FILES)
endif

HANDOFF_ENV := FLOW_HOME=$(FLOW_HOME) HANDOFF_THREADS=$(HANDOFF_THREADS) TOP_FINAL=$(HANDOFF_TOP_FINAL) \
  ACCUM_FINAL=$(HANDOFF_ACCUM_FINAL) WORK_DIR=$(HANDOFF)/work

# partition: its GDS, netlist and SPEF from the final folder, and its LEF and Liberty from the
# views that the top's flow reads
HANDOFF_ACCUM_KEY := $(call key,flow/handoff.mk constraints/pmon_accum.func.sdc constraints/pmon_accum.shift.sdc,$(HANDOFF_ACCUM_SOURCE))
HANDOFF_ACCUM_STAMP := $(HANDOFF)/stamps/pmon_accum.$(HANDOFF_ACCUM_KEY)
$(HANDOFF_ACCUM_STAMP): | $(HANDOFF_ACCUM_BUILT)
	@mkdir -p $(HANDOFF)/stamps $(HANDOFF)/pmon_accum
	@rm -f $(HANDOFF)/stamps/pmon_accum.*
	@echo "handoff pmon_accum"
	cmp $(HANDOFF_ACCUM_FINAL)/pmon_accum.sdc constraints/pmon_accum.func.sdc
	cp $(addprefix $(HANDOFF_ACCUM_FINAL)/,pmon_accum.gds pmon_accum.v pmon_accum.spef) $(HANDOFF)/pmon_accum/
	cp $(addprefix $(HANDOFF_ACCUM_VIEWS)/,pmon_accum.lef pmon_accum_SS.lib pmon_accum_FF.lib) $(HANDOFF)/pmon_accum/
	cp constraints/pmon_accum.func.sdc constraints/pmon_accum.shift.sdc $(HANDOFF)/pmon_accum/
	@touch $@

# top: the assembled GDS, one netlist with the partition's module, the SPEF of both levels and
# the constraints of both modes
HANDOFF_TOP_KEY := $(call key,flow/handoff.mk constraints/pmon.func.sdc constraints/pmon.shift.sdc,$(HANDOFF_TOP_SOURCE))
HANDOFF_TOP_STAMP := $(HANDOFF)/stamps/pmon.$(HANDOFF_TOP_KEY)
$(HANDOFF_TOP_STAMP): | $(HANDOFF_TOP_BUILT)
	@mkdir -p $(HANDOFF)/stamps $(HANDOFF)/pmon
	@rm -f $(HANDOFF)/stamps/pmon.*
	@echo "handoff pmon"
	cmp $(HANDOFF_TOP_FINAL)/pmon.sdc constraints/pmon.func.sdc
	cp $(addprefix $(HANDOFF_TOP_FINAL)/,pmon.gds pmon.spef) $(HANDOFF_ACCUM_FINAL)/pmon_accum.spef $(HANDOFF)/pmon/
	cat $(HANDOFF_ACCUM_FINAL)/pmon_accum.v $(HANDOFF_TOP_FINAL)/pmon.v > $(HANDOFF)/pmon/pmon.v
	cp constraints/pmon.func.sdc constraints/pmon.shift.sdc $(HANDOFF)/pmon/
	@touch $@

# abstract of the top from its routed database
HANDOFF_LEF_KEY := $(call key,flow/handoff/lef.tcl,$(HANDOFF_TOP_SOURCE))
HANDOFF_LEF_STAMP := $(HANDOFF)/stamps/pmon_lef.$(HANDOFF_LEF_KEY)
$(HANDOFF_LEF_STAMP): | $(HANDOFF_TOP_BUILT)
	@mkdir -p $(HANDOFF)/stamps $(HANDOFF)/logs
	@rm -f $(HANDOFF)/stamps/pmon_lef.*
	@echo "handoff pmon lef"
	$(HANDOFF_ENV) VIEW_DIR=$(HANDOFF)/pmon $(OPENROAD) -no_init -no_splash -exit flow/handoff/lef.tcl \
	  > $(HANDOFF)/logs/lef.log 2>&1 || { tail -20 $(HANDOFF)/logs/lef.log; exit 1; }
	@touch $@

# timing models of the top, flat with both levels' parasitics, one corner a session
define handoff_liberty
HANDOFF_LIB_$(1)_KEY := $$(call key,flow/handoff/libraries.tcl flow/handoff/liberty.tcl constraints/pmon.func.sdc,$(1) $$(HANDOFF_TOP_SOURCE) $$(HANDOFF_TOOLS))
HANDOFF_LIB_$(1)_STAMP := $(HANDOFF)/stamps/pmon_lib_$(1).$$(HANDOFF_LIB_$(1)_KEY)
$$(HANDOFF_LIB_$(1)_STAMP): | $$(HANDOFF_TOP_BUILT)
	@mkdir -p $(HANDOFF)/stamps $(HANDOFF)/logs
	@rm -f $(HANDOFF)/stamps/pmon_lib_$(1).*
	@echo "handoff pmon liberty $(1)"
	$(HANDOFF_ENV) CORNER=$(1) VIEW_DIR=$(HANDOFF)/pmon SDC=constraints/pmon.func.sdc \
	  $(STA) -no_splash -exit flow/handoff/liberty.tcl \
	  > $(HANDOFF)/logs/liberty_$(1).log 2>&1 || { tail -20 $(HANDOFF)/logs/liberty_$(1).log; exit 1; }
	@grep -q '^handoff: pmon_$(1).lib written' $(HANDOFF)/logs/liberty_$(1).log
	@touch $$@
endef

$(eval $(call handoff_liberty,SS))
$(eval $(call handoff_liberty,FF))

# every view read back by a tool that rejects a bad one
HANDOFF_VIEW_STAMPS := $(HANDOFF_ACCUM_STAMP) $(HANDOFF_TOP_STAMP) $(HANDOFF_LEF_STAMP) $(HANDOFF_LIB_SS_STAMP) $(HANDOFF_LIB_FF_STAMP)
HANDOFF_CHECK_KEY := $(call key,scripts/check_handoff.py flow/handoff/libraries.tcl flow/handoff/check_views.tcl flow/handoff/check_netlist.tcl,$(notdir $(HANDOFF_VIEW_STAMPS)) $(HANDOFF_TOOLS))
HANDOFF_CHECK_STAMP := $(HANDOFF)/stamps/check.$(HANDOFF_CHECK_KEY)
$(HANDOFF_CHECK_STAMP): | $(HANDOFF_VIEW_STAMPS)
	@mkdir -p $(HANDOFF)/stamps $(HANDOFF)/logs
	@rm -f $(HANDOFF)/stamps/check.*
	@echo "handoff check"
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_handoff.py --dir $(HANDOFF) --threads $(HANDOFF_THREADS) \
	  --work $(HANDOFF)/work/check > $(HANDOFF)/logs/check.log 2>&1 || { tail -30 $(HANDOFF)/logs/check.log; exit 1; }
	@tail -1 $(HANDOFF)/logs/check.log
	@touch $@

# Insertion delay and skew of every sink, flat on the final layout at SS with OCV. It runs every
# time and fails while the window misses its limit, so it stays apart from the views.
.PHONY: handoff clock-report
handoff: $(HANDOFF_CHECK_STAMP)

clock-report: | $(HANDOFF_TOP_BUILT)
	@mkdir -p $(HANDOFF)/clock
	CLOCK_LEVEL=flat CLOCK_NETLIST=$(HANDOFF_TOP_FINAL)/pmon.v CLOCK_SPEF=$(HANDOFF_TOP_FINAL)/pmon.spef \
	  CLOCK_ACCUM_NETLIST=$(HANDOFF_ACCUM_FINAL)/pmon_accum.v CLOCK_ACCUM_SPEF=$(HANDOFF_ACCUM_FINAL)/pmon_accum.spef \
	  CLOCK_OUT=$(HANDOFF)/clock CLOCK_THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(STA) -no_splash -exit scripts/clock_report.tcl > $(HANDOFF)/clock/clock_report.log 2>&1 \
	  || { grep -v '^Warning 198' $(HANDOFF)/clock/clock_report.log | tail -20; exit 1; }
	@grep '^clock report:' $(HANDOFF)/clock/clock_report.log
