# hand-off views for chip integration, from each level's final build or from a copy of one (HANDOFF_SOURCE_<level>)
.PHONY: handoff-views handoff-check pin-order upf-check ir-sum

HANDOFF_SOURCE ?= build
HANDOFF_SOURCE_srch_slice ?= $(HANDOFF_SOURCE)/srch_slice
HANDOFF_SOURCE_srch_top ?= $(HANDOFF_SOURCE)/srch_top
HANDOFF_DIR ?= build/handoff
HANDOFF_LEVELS := srch_slice srch_top
HANDOFF_CORNERS := slow typical fast

# the slice is not timed in sleep, since it is off
HANDOFF_MODES_srch_slice := func shift
HANDOFF_MODES_srch_top := func sleep shift
mode_sdcs = $(if $(filter sleep,$(2)),constraints/$(1)_func.sdc) constraints/$(1)_$(2).sdc

# the macros that each level reads, the top's slice from the slice's own hand-off
handoff_macro_lefs = $(if $(filter srch_top,$(1)),$(KIT)/lef/fakeram7_2048x39.lef $(KIT)/lef/fakeram7_128x64.lef \
  $(HANDOFF_DIR)/srch_slice/srch_slice.lef,$(KIT)/lef/fakeram_256x64.lef)
handoff_macro_libs = $(if $(filter srch_top,$(1)),$(TOP_MEMORY_LIBS) $(HANDOFF_DIR)/srch_slice/srch_slice_$(2).lib,\
  $(KIT_LIB)/fakeram_256x64.lib)
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) \
  $(HANDOFF_MODES_$(1):%=_%.sdc))

# the files copied, and each mode's constraints written out from the final database with its extracted wires: the
# team's files measure the port budgets from the clock tree's mean arrival through signoff's own procedures, which
# integration does not have, so the written files name the reference registers instead
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_SOURCE_$(1))/6_final.gds
$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_SOURCE_$(1))/6_final.v
$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_SOURCE_$(1))/6_final.spef
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_SOURCE_$(1))/views/$(1).lef
$(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).spef $(HANDOFF_DIR)/$(1)/$(1).lef:
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_SOURCE_$(1))/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_SOURCE_$(1))/6_final.odb $(HANDOFF_SOURCE_$(1))/6_final.spef \
  $(call handoff_macro_lefs,$(1)) constraints/$(1)_func.sdc constraints/$(1)_%.sdc flow/handoff_sdc.tcl flow/timing.tcl \
  flow/load.tcl $(call handoff_macro_libs,$(1),slow) $(call handoff_macro_libs,$(1),fast)
	@mkdir -p $$(@D)/logs
	DESIGN=$(1) IN=$(HANDOFF_SOURCE_$(1))/6_final.odb SPEF=$(HANDOFF_SOURCE_$(1))/6_final.spef \
	SDCS="$$(call mode_sdcs,$(1),$$*)" REPORTS=$$(@D)/reports OUT=$$@ MACRO_LEFS="$(call handoff_macro_lefs,$(1))" \
	MACRO_LIBS_SLOW="$(call handoff_macro_libs,$(1),slow)" MACRO_LIBS_FAST="$(call handoff_macro_libs,$(1),fast)" \
	openroad -no_init -no_splash -exit flow/handoff_sdc.tcl $$(log)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

$(HANDOFF_DIR)/srch_top/srch_top.upf: upf/srch_top.upf
	@mkdir -p $(@D)
	cp $< $@

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) $(HANDOFF_DIR)/srch_top/srch_top.upf

# read back: the abstract and the three timing models in OpenROAD, the models again in OpenSTA, the parasitics on the
# netlist with at most HANDOFF_UNANNOTATED loaded nets left without them, and each mode's constraints on the netlist
# with no object that they name missing
HANDOFF_UNANNOTATED ?= 0
HANDOFF_CHECKS := $(HANDOFF_DIR)/check
handoff_check_logs = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECKS)/$(level)_openroad.log \
  $(HANDOFF_CHECKS)/$(level)_sta.log $(HANDOFF_CHECKS)/$(level)_spef.log \
  $(HANDOFF_MODES_$(level):%=$(HANDOFF_CHECKS)/$(level)_%_sdc.log))
read_back = $(1) -no_init -no_splash -exit flow/handoff_check.tcl > $@ 2>&1 || { tail -20 $@; mv $@ $@.failed; exit 1; }
no_errors = if grep -E -i '^(error|\[error)' $@; then mv $@ $@.failed; exit 1; fi
# fill and tap cells have no timing view, so OpenSTA takes them as black boxes
not_found = grep -i 'not found' $@ | grep -v -E 'module (FILLER|TAPCELL)[A-Za-z0-9_]* not found'

define handoff_level_check
$(HANDOFF_CHECKS)/$(1)_openroad.log: $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(1)_%.lib) \
  flow/handoff_check.tcl
	@mkdir -p $$(@D)
	LEFS="$(KIT)/lef/asap7_tech_1x_201209.lef $$(filter %.lef,$$^)" LIBS="$$(filter %.lib,$$^)" $$(call read_back,openroad)
	@$$(no_errors)

$(HANDOFF_CHECKS)/$(1)_sta.log: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(1)_%.lib) flow/handoff_check.tcl
	@mkdir -p $$(@D)
	LIBS="$$(filter %.lib,$$^)" $$(call read_back,sta)
	@$$(no_errors)

$(HANDOFF_CHECKS)/$(1)_spef.log: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).spef \
  $(call handoff_macro_libs,$(1),slow) flow/handoff_check.tcl
	@mkdir -p $$(@D)
	DESIGN=$(1) LIBS="$(LIBS_SLOW) $(call handoff_macro_libs,$(1),slow)" NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef $$(call read_back,sta)
	@$$(no_errors)
	@grep -E '^unannotated|with loads, no parasitics' $$@ | sed 's/^/$(1) /'
	@loaded=$$$$(sed -n 's/^unannotated drivers: [0-9]*, with loads: \([0-9]*\)$$$$/\1/p' $$@); \
	  if [ -z "$$$$loaded" ] || [ $$$$loaded -gt $(HANDOFF_UNANNOTATED) ] || $$(not_found); then mv $$@ $$@.failed; exit 1; fi

$(HANDOFF_CHECKS)/$(1)_%_sdc.log: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_%.sdc \
  $(call handoff_macro_libs,$(1),slow) flow/handoff_check.tcl
	@mkdir -p $$(@D)
	DESIGN=$(1) LIBS="$(LIBS_SLOW) $(call handoff_macro_libs,$(1),slow)" NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$*.sdc $$(call read_back,sta)
	@$$(no_errors)
	@if $$(not_found); then mv $$@ $$@.failed; exit 1; fi
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_check,$(level))))

handoff-check: $(handoff_check_logs)
	@echo "PASS  hand-off read back: $(words $^) sessions, logs in $(HANDOFF_CHECKS)"

# the pin order for the neighbours, the isolation of the final netlist against the power intent, and the static
# drop of both levels added up
pin-order: $(HANDOFF_SOURCE_srch_top)/6_final.odb
	openroad -python -exit scripts/pin_order.py $< $(HANDOFF_DIR)/pins

UPF_LEFS = $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(call handoff_macro_lefs,srch_top)
upf-check: upf/srch_top.upf $(HANDOFF_SOURCE_srch_top)/6_final.v $(HANDOFF_DIR)/srch_slice/srch_slice.lef
	python3 scripts/check_upf.py upf/srch_top.upf $(HANDOFF_SOURCE_srch_top)/6_final.v --lef $(UPF_LEFS)

IR_REPORTS ?= build/signoff
ir-sum:
	python3 scripts/ir_sum.py --slice $(IR_REPORTS)/srch_slice/report.json --top $(IR_REPORTS)/srch_top/report.json
