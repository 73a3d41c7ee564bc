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
HANDOFF_ACCUM_FILES := $(addprefix $(HANDOFF_ACCUM_FINAL)/,pmon_accum.odb pmon_accum.gds pmon_accum.v pmon_accum.spef pmon_accum.sdc) \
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
	@touch $@

# top: the assembled GDS, one netlist with the partition's module and the SPEF of both levels
HANDOFF_TOP_KEY := $(call key,flow/handoff.mk constraints/pmon.func.sdc constraints/pmon.shift.sdc,$(HANDOFF_TOP_SOURCE))
HANDOFF_TOP_STAMP := $(HANDOFF)/stamps/pmon.$(HANDOFF_TOP_KEY)
$(HANDOFF_TOP_STAMP): | $(HANDOFF_TOP_BUILT)
	@mkdir -p $(HANDOFF)/stamps $(HANDOFF)/pmon
	@rm -f $(HANDOFF)/stamps/pmon.*
	@echo "handoff pmon"
	cmp $(HANDOFF_TOP_FINAL)/pmon.sdc constraints/pmon.func.sdc
	cp $(addprefix $(HANDOFF_TOP_FINAL)/,pmon.gds pmon.spef) $(HANDOFF_ACCUM_FINAL)/pmon_accum.spef $(HANDOFF)/pmon/
	cat $(HANDOFF_ACCUM_FINAL)/pmon_accum.v $(HANDOFF_TOP_FINAL)/pmon.v > $(HANDOFF)/pmon/pmon.v
	@touch $@

# Constraints of both modes in plain SDC, written from the flow's own on the final netlist and
# SPEF with SS and FF loaded together. The flow's files source the sign-off helper, so they stay
# out of the hand-off folder.
define handoff_sdc
HANDOFF_SDC_$(1)_KEY := $$(call key,flow/handoff/libraries.tcl flow/handoff/sdc.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc,$(2) $$(HANDOFF_TOOLS))
HANDOFF_SDC_$(1)_STAMP := $(HANDOFF)/stamps/$(1)_sdc.$$(HANDOFF_SDC_$(1)_KEY)
$$(HANDOFF_SDC_$(1)_STAMP): | $(3)
	@mkdir -p $(HANDOFF)/stamps $(HANDOFF)/logs $(HANDOFF)/$(1)
	@rm -f $(HANDOFF)/stamps/$(1)_sdc.*
	@echo "handoff $(1) sdc"
	for mode in func shift; do \
	  $(HANDOFF_ENV) LEVEL=$(1) MODE=$$$$mode NETLIST=$(4)/$(1).v SPEF=$(4)/$(1).spef \
	    ACCUM_LIB_DIR=$(HANDOFF_ACCUM_VIEWS) SDC_OUT=$(HANDOFF)/$(1)/$(1).$$$$mode.sdc \
	    $(STA) -no_splash -exit flow/handoff/sdc.tcl > $(HANDOFF)/logs/sdc_$(1)_$$$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/sdc_$(1)_$$$$mode.log; exit 1; }; \
	  grep '^handoff sdc:' $(HANDOFF)/logs/sdc_$(1)_$$$$mode.log; \
	done
	@touch $$@
endef

$(eval $(call handoff_sdc,pmon_accum,$(HANDOFF_ACCUM_SOURCE),$(HANDOFF_ACCUM_BUILT),$(HANDOFF_ACCUM_FINAL)))
$(eval $(call handoff_sdc,pmon,$(HANDOFF_TOP_SOURCE),$(HANDOFF_TOP_BUILT),$(HANDOFF_TOP_FINAL)))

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
HANDOFF_VIEW_STAMPS := $(HANDOFF_ACCUM_STAMP) $(HANDOFF_TOP_STAMP) $(HANDOFF_LEF_STAMP) $(HANDOFF_LIB_SS_STAMP) $(HANDOFF_LIB_FF_STAMP) \
  $(HANDOFF_SDC_pmon_accum_STAMP) $(HANDOFF_SDC_pmon_STAMP)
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

# port group slack of the hand-off constraints against the flow's, both on the hand-off views
HANDOFF_SDC_CHECK_KEY := $(call key,scripts/check_handoff_sdc.py flow/handoff/libraries.tcl flow/handoff/port_slack.tcl $(wildcard constraints/*.sdc),$(notdir $(HANDOFF_VIEW_STAMPS)) $(HANDOFF_TOOLS))
HANDOFF_SDC_CHECK_STAMP := $(HANDOFF)/stamps/check_sdc.$(HANDOFF_SDC_CHECK_KEY)
$(HANDOFF_SDC_CHECK_STAMP): | $(HANDOFF_VIEW_STAMPS)
	@mkdir -p $(HANDOFF)/stamps $(HANDOFF)/logs
	@rm -f $(HANDOFF)/stamps/check_sdc.*
	@echo "handoff sdc check"
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_handoff_sdc.py --dir $(HANDOFF) --threads $(HANDOFF_THREADS) \
	  --work $(HANDOFF)/work/check_sdc > $(HANDOFF)/logs/check_sdc.log 2>&1 || { tail -50 $(HANDOFF)/logs/check_sdc.log; exit 1; }
	@sed -n '/^port group slack/,$$p' $(HANDOFF)/logs/check_sdc.log
	@touch $@

# netlists with supplies for chip LVS, written from the final databases
HANDOFF_PG_ACCUM_KEY := $(call key,flow/handoff/supply_netlist.tcl,$(HANDOFF_ACCUM_SOURCE))
HANDOFF_PG_ACCUM_STAMP := $(HANDOFF)/stamps/pmon_accum_pg.$(HANDOFF_PG_ACCUM_KEY)
$(HANDOFF_PG_ACCUM_STAMP): | $(HANDOFF_ACCUM_BUILT)
	@mkdir -p $(HANDOFF)/stamps $(HANDOFF)/logs
	@rm -f $(HANDOFF)/stamps/pmon_accum_pg.*
	@echo "handoff pmon_accum supply netlist"
	$(HANDOFF_ENV) LEVEL=pmon_accum DATABASE=$(HANDOFF_ACCUM_FINAL)/pmon_accum.odb NETLIST=$(HANDOFF)/pmon_accum/pmon_accum.pg.v \
	  $(OPENROAD) -no_init -no_splash -exit flow/handoff/supply_netlist.tcl \
	  > $(HANDOFF)/logs/supply_netlist_pmon_accum.log 2>&1 || { tail -20 $(HANDOFF)/logs/supply_netlist_pmon_accum.log; exit 1; }
	@grep -q '^handoff: pmon_accum.pg.v written' $(HANDOFF)/logs/supply_netlist_pmon_accum.log
	@touch $@

# the top's file holds the partition's module first, like the plain netlist
HANDOFF_PG_TOP_KEY := $(call key,flow/handoff/supply_netlist.tcl,$(HANDOFF_TOP_SOURCE) $(HANDOFF_PG_ACCUM_KEY))
HANDOFF_PG_TOP_STAMP := $(HANDOFF)/stamps/pmon_pg.$(HANDOFF_PG_TOP_KEY)
$(HANDOFF_PG_TOP_STAMP): | $(HANDOFF_TOP_BUILT) $(HANDOFF_PG_ACCUM_STAMP)
	@mkdir -p $(HANDOFF)/stamps $(HANDOFF)/logs
	@rm -f $(HANDOFF)/stamps/pmon_pg.*
	@echo "handoff pmon supply netlist"
	$(HANDOFF_ENV) LEVEL=pmon DATABASE=$(HANDOFF_TOP_FINAL)/pmon.odb NETLIST=$(HANDOFF)/pmon/pmon.pg.v \
	  PARTITION_NETLIST=$(HANDOFF)/pmon_accum/pmon_accum.pg.v \
	  $(OPENROAD) -no_init -no_splash -exit flow/handoff/supply_netlist.tcl \
	  > $(HANDOFF)/logs/supply_netlist_pmon.log 2>&1 || { tail -20 $(HANDOFF)/logs/supply_netlist_pmon.log; exit 1; }
	@grep -q '^handoff: pmon.pg.v written' $(HANDOFF)/logs/supply_netlist_pmon.log
	@touch $@

# a supply on every instance, and ports that match the LEF, at both levels
HANDOFF_SUPPLY_STAMPS := $(HANDOFF_ACCUM_STAMP) $(HANDOFF_TOP_STAMP) $(HANDOFF_LEF_STAMP) $(HANDOFF_PG_ACCUM_STAMP) $(HANDOFF_PG_TOP_STAMP)
HANDOFF_SUPPLY_KEY := $(call key,scripts/check_supply_netlist.py,$(notdir $(HANDOFF_SUPPLY_STAMPS)))
HANDOFF_SUPPLY_STAMP := $(HANDOFF)/stamps/supply_check.$(HANDOFF_SUPPLY_KEY)
$(HANDOFF_SUPPLY_STAMP): | $(HANDOFF_SUPPLY_STAMPS)
	@mkdir -p $(HANDOFF)/stamps $(HANDOFF)/logs
	@rm -f $(HANDOFF)/stamps/supply_check.*
	@echo "handoff supply netlist check"
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_supply_netlist.py --dir $(HANDOFF) \
	  > $(HANDOFF)/logs/supply_check.log 2>&1 || { cat $(HANDOFF)/logs/supply_check.log; exit 1; }
	@tail -1 $(HANDOFF)/logs/supply_check.log
	@touch $@

# Insertion delay and skew of every sink, flat on the final layout at SS with OCV. It runs every
# time and fails while the window misses its limit, so it stays apart from the views.
.PHONY: handoff clock-report
handoff: $(HANDOFF_CHECK_STAMP) $(HANDOFF_SDC_CHECK_STAMP) $(HANDOFF_SUPPLY_STAMP)

clock-report: | $(HANDOFF_TOP_BUILT)
	@mkdir -p $(HANDOFF)/clock
	CLOCK_LEVEL=flat CLOCK_NETLIST=$(HANDOFF_TOP_FINAL)/pmon.v CLOCK_SPEF=$(HANDOFF_TOP_FINAL)/pmon.spef \
	  CLOCK_ACCUM_NETLIST=$(HANDOFF_ACCUM_FINAL)/pmon_accum.v CLOCK_ACCUM_SPEF=$(HANDOFF_ACCUM_FINAL)/pmon_accum.spef \
	  CLOCK_OUT=$(HANDOFF)/clock CLOCK_THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(STA) -no_splash -exit scripts/clock_report.tcl > $(HANDOFF)/clock/clock_report.log 2>&1 \
	  || { grep -v '^Warning 198' $(HANDOFF)/clock/clock_report.log | tail -20; exit 1; }
	@grep '^clock report:' $(HANDOFF)/clock/clock_report.log
