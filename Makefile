SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

THREADS ?= 4
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM

# sources
COMMON_RTL := rtl/common/srch_pkg.sv $(filter-out rtl/common/srch_pkg.sv,$(wildcard rtl/common/*.sv))
SLICE_RTL ?= $(wildcard rtl/slice/*.sv)
TOP_RTL ?= $(wildcard rtl/top/*.sv)

# kit libraries, LVT first
lib_files = $(foreach vt,$(2),\
  build/kit/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  build/kit/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  build/kit/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  build/kit/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export LIBS_SLOW := $(call lib_files,SS,LVT RVT SLVT)
export LIBS_FAST := $(call lib_files,FF,LVT RVT SLVT)
export KIT THREADS

build/kit/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# a stage reruns when the hash of its inputs and settings changes, whatever their dates
FORCE:
.PHONY: FORCE
define update_sum
@mkdir -p $(@D)/logs
@{ sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
log = > $(@D)/logs/$(basename $(@F)).log 2>&1 || { tail -40 $(@D)/logs/$(basename $(@F)).log; exit 1; }

# synthesis maps to LVT and SLVT alone: with RVT offered too, ABC took it for most cells
export SYNTH_LIBS := $(call lib_files,SS,LVT SLVT) $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
export FLOP_LIB := $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
export CLOCK_GATE_MIN_FLOPS := 4
export PERIOD_PS := 889
SYNTH_SETTINGS = $(ABC_SCRIPT) $(FLOP_LIB) $(DONT_USE) $(CLOCK_GATE_MIN_FLOPS) $(PERIOD_PS) $(shell yosys -V)

build/srch_slice/1_synth.sum: SETTINGS = $(SYNTH_SETTINGS)
build/srch_slice/1_synth.sum: flow/synth.tcl $(COMMON_RTL) $(SLICE_RTL) $(LIBS_SLOW) FORCE
	$(update_sum)

build/srch_slice/1_synth.v: build/srch_slice/1_synth.sum
	DESIGN=srch_slice OUT=$(@D) SOURCES="$(COMMON_RTL) $(SLICE_RTL)" BLACKBOXES="" \
	MACRO_LIBS="$(KIT_LIB)/fakeram_256x64.lib" \
	yosys -c flow/synth.tcl $(log)

build/srch_top/1_synth.sum: SETTINGS = $(SYNTH_SETTINGS)
build/srch_top/1_synth.sum: flow/synth.tcl $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL) $(LIBS_SLOW) FORCE
	$(update_sum)

build/srch_top/1_synth.v: build/srch_top/1_synth.sum
	DESIGN=srch_top OUT=$(@D) SOURCES="$(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL)" BLACKBOXES="srch_slice" \
	MACRO_LIBS="$(KIT_LIB)/fakeram7_2048x39.lib $(KIT_LIB)/fakeram7_128x64.lib $(KIT_LIB)/fakeram_256x64.lib" \
	yosys -c flow/synth.tcl $(log)

# physical views of each level
build/srch_slice/%: export MACRO_LEFS = $(KIT)/lef/fakeram_256x64.lef
build/srch_slice/%: export MACRO_LIBS_SLOW = $(KIT_LIB)/fakeram_256x64.lib
build/srch_slice/%: export MACRO_LIBS_FAST = $(KIT_LIB)/fakeram_256x64.lib
SLICE_VIEWS := build/srch_slice/views/srch_slice.lef build/srch_slice/views/srch_slice_slow.lib build/srch_slice/views/srch_slice_fast.lib
build/srch_top/%: export MACRO_LEFS = $(KIT)/lef/fakeram7_2048x39.lef $(KIT)/lef/fakeram7_128x64.lef build/srch_slice/views/srch_slice.lef
build/srch_top/%: export MACRO_LIBS_SLOW = $(KIT_LIB)/fakeram7_2048x39.lib $(KIT_LIB)/fakeram7_128x64.lib build/srch_slice/views/srch_slice_slow.lib
build/srch_top/%: export MACRO_LIBS_FAST = $(KIT_LIB)/fakeram7_2048x39.lib $(KIT_LIB)/fakeram7_128x64.lib build/srch_slice/views/srch_slice_fast.lib
build/srch_top/2_1_scan.sum: $(SLICE_VIEWS)

OPENROAD_SETTINGS = $(THREADS) $(MACRO_LEFS) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) $(shell openroad -version)
openroad = DESIGN=$* IN=$< OUT=$@ openroad -no_init -no_splash -exit

# scan flop swap
build/%/2_1_scan.sum: SETTINGS = $(OPENROAD_SETTINGS)
build/%/2_1_scan.sum: build/%/1_synth.v flow/scan.tcl flow/load.tcl $(LIBS_SLOW) $(LIBS_FAST) FORCE
	$(update_sum)

build/%/2_1_scan.odb: build/%/1_synth.v build/%/2_1_scan.sum
	$(openroad) flow/scan.tcl $(log)

# floorplan
build/%/2_2_floorplan.sum: SETTINGS = $(OPENROAD_SETTINGS)
build/%/2_2_floorplan.sum: build/%/2_1_scan.odb flow/%_floorplan.tcl flow/load.tcl FORCE
	$(update_sum)

build/%/2_2_floorplan.odb: build/%/2_1_scan.odb build/%/2_2_floorplan.sum
	$(openroad) flow/$*_floorplan.tcl $(log)

# power grid
build/%/2_3_pdn.sum: SETTINGS = $(OPENROAD_SETTINGS)
build/%/2_3_pdn.sum: build/%/2_2_floorplan.odb flow/%_pdn.tcl flow/load.tcl FORCE
	$(update_sum)

build/%/2_3_pdn.odb: build/%/2_2_floorplan.odb build/%/2_3_pdn.sum
	$(openroad) flow/$*_pdn.tcl $(log)

# placement
export PLACE_DENSITY := 0.60
build/srch_slice/%: export TEST_PORTS = scan_en
build/srch_top/%: export TEST_PORTS = scan_en test_mode
PLACE_SETTINGS = $(OPENROAD_SETTINGS) $(PLACE_DENSITY) $(DONT_USE) $(TEST_PORTS)

build/%/3_1_global_place.sum: SETTINGS = $(PLACE_SETTINGS)
build/%/3_1_global_place.sum: build/%/2_3_pdn.odb flow/global_place.tcl flow/timing.tcl flow/load.tcl constraints/%_func.sdc FORCE
	$(update_sum)

build/%/3_1_global_place.odb: build/%/2_3_pdn.odb build/%/3_1_global_place.sum
	SDC=constraints/$*_func.sdc REPORTS=$(@D)/reports $(openroad) flow/global_place.tcl $(log)

build/%/3_2_detail_place.sum: SETTINGS = $(PLACE_SETTINGS)
build/%/3_2_detail_place.sum: build/%/3_1_global_place.odb flow/detail_place.tcl flow/timing.tcl flow/load.tcl constraints/%_func.sdc FORCE
	$(update_sum)

build/%/3_2_detail_place.odb: build/%/3_1_global_place.odb build/%/3_2_detail_place.sum
	SDC=constraints/$*_func.sdc REPORTS=$(@D)/reports $(openroad) flow/detail_place.tcl $(log)

# views of the slice for the top, from its latest database
SLICE_DATABASE := build/srch_slice/3_2_detail_place.odb

build/srch_slice/views/%.sum: SETTINGS = $(OPENROAD_SETTINGS)
build/srch_slice/views/%.sum: $(SLICE_DATABASE) flow/timing_model.tcl flow/abstract_lef.tcl flow/timing.tcl flow/load.tcl constraints/srch_slice_func.sdc FORCE
	$(update_sum)

build/srch_slice/views/srch_slice.lef: $(SLICE_DATABASE) build/srch_slice/views/srch_slice.lef.sum
	DESIGN=srch_slice IN=$< OUT=$@ openroad -no_init -no_splash -exit flow/abstract_lef.tcl $(log)

build/srch_slice/views/srch_slice_%.lib: $(SLICE_DATABASE) build/srch_slice/views/srch_slice_%.lib.sum
	DESIGN=srch_slice CORNER=$* SDC=constraints/srch_slice_func.sdc REPORTS=$(@D) IN=$< OUT=$@ \
	openroad -no_init -no_splash -exit flow/timing_model.tcl $(log)
