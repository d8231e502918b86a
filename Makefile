SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
export KIT THREADS

.PHONY: all synth floorplan place views early check check-place bench ci
all: place

# sources
COMMON_RTL := rtl/common/srch_pkg.sv $(filter-out rtl/common/srch_pkg.sv,$(wildcard rtl/common/*.sv))
SLICE_RTL := $(wildcard rtl/slice/*.sv)
TOP_RTL := $(wildcard rtl/top/*.sv)

# kit libraries, unpacked once
lib_files = $(foreach vt,$(2),\
  build/kit/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  build/kit/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  build/kit/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  build/kit/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export LIBS_SLOW := $(call lib_files,SS,LVT RVT SLVT)
export LIBS_FAST := $(call lib_files,FF,LVT RVT SLVT)
export LIBS_TYPICAL := $(call lib_files,TT,LVT RVT SLVT)

build/kit/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# a stage reruns when the hash of its inputs and settings changes, whatever their dates, since build/ outlives
# the checkout; so a stage's target depends on its hash alone
FORCE:
.PHONY: FORCE
define update_sum
@mkdir -p $(@D)/logs
@{ sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
log = > $(@D)/logs/$(basename $(@F)).log 2>&1 || { tail -40 $(@D)/logs/$(basename $(@F)).log; exit 1; }

# level settings
build/srch_slice/%: export MACRO_LEFS = $(KIT)/lef/fakeram_256x64.lef
build/srch_slice/%: export MACRO_LIBS_SLOW = $(KIT_LIB)/fakeram_256x64.lib
build/srch_slice/%: export MACRO_LIBS_FAST = $(KIT_LIB)/fakeram_256x64.lib
build/srch_slice/%: export MACRO_LIBS_TYPICAL = $(KIT_LIB)/fakeram_256x64.lib
build/srch_slice/%: export TEST_PORTS = scan_en
SLICE_LEF := build/srch_slice/views/srch_slice.lef
SLICE_LIBS := build/srch_slice/views/srch_slice_slow.lib build/srch_slice/views/srch_slice_fast.lib \
  build/srch_slice/views/srch_slice_typical.lib
build/srch_top/%: export MACRO_LEFS = $(KIT)/lef/fakeram7_2048x39.lef $(KIT)/lef/fakeram7_128x64.lef $(SLICE_LEF)
build/srch_top/%: export MACRO_LIBS_SLOW = $(KIT_LIB)/fakeram7_2048x39.lib $(KIT_LIB)/fakeram7_128x64.lib $(word 1,$(SLICE_LIBS))
build/srch_top/%: export MACRO_LIBS_FAST = $(KIT_LIB)/fakeram7_2048x39.lib $(KIT_LIB)/fakeram7_128x64.lib $(word 2,$(SLICE_LIBS))
build/srch_top/%: export TEST_PORTS = scan_en test_mode

# synthesis maps to LVT and SLVT alone: offered RVT too, ABC took it for most cells
export SYNTH_LIBS := $(call lib_files,SS,LVT SLVT) $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
export FLOP_LIB := $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
export CLOCK_GATE_MIN_FLOPS := 4
export PERIOD_PS := 889
SYNTH_SETTINGS = $(SYNTH_LIBS) $(ABC_SCRIPT) $(FLOP_LIB) $(DONT_USE) $(CLOCK_GATE_MIN_FLOPS) $(PERIOD_PS) $(shell yosys -V)

build/srch_slice/1_synth.sum: SETTINGS = $(SYNTH_SETTINGS)
build/srch_slice/1_synth.sum: flow/synth.tcl $(COMMON_RTL) $(SLICE_RTL) $(LIBS_SLOW) FORCE
	$(update_sum)

build/srch_slice/1_synth.v: build/srch_slice/1_synth.sum
	DESIGN=srch_slice OUT=$(@D) SOURCES="$(COMMON_RTL) $(SLICE_RTL)" BLACKBOXES="" \
	MACRO_LIBS="$(KIT_LIB)/fakeram_256x64.lib" \
	yosys -c flow/synth.tcl $(log)

# the slice stays a black box at the top; its RTL gives the ports
build/srch_top/1_synth.sum: SETTINGS = $(SYNTH_SETTINGS)
build/srch_top/1_synth.sum: flow/synth.tcl $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL) $(LIBS_SLOW) FORCE
	$(update_sum)

build/srch_top/1_synth.v: build/srch_top/1_synth.sum
	DESIGN=srch_top OUT=$(@D) SOURCES="$(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL)" BLACKBOXES="srch_slice" \
	MACRO_LIBS="$(KIT_LIB)/fakeram7_2048x39.lib $(KIT_LIB)/fakeram7_128x64.lib $(KIT_LIB)/fakeram_256x64.lib" \
	yosys -c flow/synth.tcl $(log)

# physical stages, one database each
OPENROAD_SETTINGS = $(THREADS) $(MACRO_LEFS) $(shell openroad -version)
TIMING_SETTINGS = $(OPENROAD_SETTINGS) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) $(MACRO_LIBS_TYPICAL) $(DONT_USE) $(TEST_PORTS)
openroad = DESIGN=$* OUT=$@ openroad -no_init -no_splash -exit
timed = SDC=constraints/$*_func.sdc REPORTS=$(@D)/reports
build/srch_top/2_1_scan.sum: $(SLICE_LEF)
build/srch_top/3_1_global_place.sum: $(SLICE_LIBS)

# scan flops
build/%/2_1_scan.sum: SETTINGS = $(OPENROAD_SETTINGS)
build/%/2_1_scan.sum: build/%/1_synth.v flow/scan.tcl flow/load.tcl FORCE
	$(update_sum)

build/%/2_1_scan.odb: build/%/2_1_scan.sum
	IN=build/$*/1_synth.v $(openroad) flow/scan.tcl $(log)

# floorplan
build/%/2_2_floorplan.sum: SETTINGS = $(OPENROAD_SETTINGS)
build/%/2_2_floorplan.sum: build/%/2_1_scan.odb flow/%_floorplan.tcl flow/load.tcl FORCE
	$(update_sum)

build/%/2_2_floorplan.odb: build/%/2_2_floorplan.sum
	IN=build/$*/2_1_scan.odb $(openroad) flow/$*_floorplan.tcl $(log)

# power grid
build/%/2_3_pdn.sum: SETTINGS = $(OPENROAD_SETTINGS)
build/%/2_3_pdn.sum: build/%/2_2_floorplan.odb flow/%_pdn.tcl flow/load.tcl FORCE
	$(update_sum)

build/%/2_3_pdn.odb: build/%/2_3_pdn.sum
	IN=build/$*/2_2_floorplan.odb $(openroad) flow/$*_pdn.tcl $(log)

# placement; the clock tree stage follows as 4_cts.odb, routing as 5_1_global_route.odb and 5_2_route.odb
export PLACE_DENSITY := 0.60
PLACE_SETTINGS = $(TIMING_SETTINGS) $(PLACE_DENSITY)

build/%/3_1_global_place.sum: SETTINGS = $(PLACE_SETTINGS)
build/%/3_1_global_place.sum: build/%/2_3_pdn.odb flow/global_place.tcl flow/timing.tcl flow/load.tcl constraints/%_func.sdc $(LIBS_SLOW) $(LIBS_FAST) FORCE
	$(update_sum)

build/%/3_1_global_place.odb: build/%/3_1_global_place.sum
	IN=build/$*/2_3_pdn.odb $(timed) $(openroad) flow/global_place.tcl $(log)

build/%/3_2_detail_place.sum: SETTINGS = $(PLACE_SETTINGS)
build/%/3_2_detail_place.sum: build/%/3_1_global_place.odb flow/detail_place.tcl flow/timing.tcl flow/load.tcl constraints/%_func.sdc FORCE
	$(update_sum)

build/%/3_2_detail_place.odb: build/%/3_2_detail_place.sum
	IN=build/$*/3_1_global_place.odb $(timed) $(openroad) flow/detail_place.tcl $(log)

# views of the slice for the top: its outline and pins from the power grid on, its timing from the latest database
# that CI builds
SLICE_DATABASE := build/srch_slice/3_1_global_place.odb

build/srch_slice/views/srch_slice.lef.sum: SETTINGS = $(OPENROAD_SETTINGS)
build/srch_slice/views/srch_slice.lef.sum: build/srch_slice/2_3_pdn.odb flow/abstract_lef.tcl flow/load.tcl FORCE
	$(update_sum)

build/srch_slice/views/srch_slice.lef: build/srch_slice/views/srch_slice.lef.sum
	DESIGN=srch_slice IN=build/srch_slice/2_3_pdn.odb OUT=$@ openroad -no_init -no_splash -exit flow/abstract_lef.tcl $(log)

build/srch_slice/views/srch_slice_%.lib.sum: SETTINGS = $(TIMING_SETTINGS)
build/srch_slice/views/srch_slice_%.lib.sum: $(SLICE_DATABASE) flow/timing_model.tcl flow/timing.tcl flow/load.tcl constraints/srch_slice_func.sdc \
  $(LIBS_SLOW) $(LIBS_FAST) $(LIBS_TYPICAL) FORCE
	$(update_sum)

# one session a corner, since with several loaded the fast view takes the slow clock-to-output
build/srch_slice/views/srch_slice_%.lib: build/srch_slice/views/srch_slice_%.lib.sum
	DESIGN=srch_slice CORNER=$* SDC=constraints/srch_slice_func.sdc REPORTS=$(@D) IN=$(SLICE_DATABASE) OUT=$@ \
	openroad -no_init -no_splash -exit flow/timing_model.tcl $(log)

# stage groups
synth: build/srch_slice/1_synth.v build/srch_top/1_synth.v
floorplan: build/srch_slice/2_3_pdn.odb build/srch_top/2_3_pdn.odb
place: build/srch_slice/3_2_detail_place.odb build/srch_top/3_2_detail_place.odb
views: $(SLICE_LEF) $(SLICE_LIBS)

# checks; each level on its own, so that make -k reports both
signoff_early = signoff run -j $(THREADS) signoff/$(1).toml --early $(2)
check_floorplan = openroad -python -exit scripts/check_floorplan.py $(1) $(2) --floorplan build/$(1)/2_2_floorplan.odb $(3)
.PHONY: bench-slice bench-top early-slice early-top check-slice check-top check-place-slice check-place-top

bench: bench-slice bench-top
bench-slice:
	signoff run -j $(THREADS) signoff/srch_slice.toml --only lock,design,bench,mutants
bench-top:
	signoff run -j $(THREADS) signoff/srch_top.toml --only lock,design,bench,mutants

early: early-slice early-top
early-slice: build/srch_slice/3_1_global_place.odb
	$(call signoff_early,srch_slice,$<)
early-top: build/srch_top/1_synth.v $(SLICE_LEF) $(SLICE_LIBS)
	$(call signoff_early,srch_top,$<)

check: check-slice check-top
check-slice: build/srch_slice/3_1_global_place.odb
	$(call check_floorplan,srch_slice,$<,--placed --signal-layer M6)
check-top: build/srch_top/2_3_pdn.odb
	$(call check_floorplan,srch_top,$<,--signal-layer M7 --upf upf/srch_top.upf)

check-place: check-place-slice check-place-top
check-place-slice: build/srch_slice/3_2_detail_place.odb
	$(call check_floorplan,srch_slice,$<,--placed --legal --signal-layer M6)
check-place-top: build/srch_top/3_2_detail_place.odb
	$(call check_floorplan,srch_top,$<,--placed --legal --signal-layer M7 --upf upf/srch_top.upf)

ci: bench early check
