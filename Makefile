SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
export KIT THREADS

.PHONY: all synth floorplan place cts route final gds views handoff early check check-place bench ci signoff
all: handoff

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
build/srch_slice/%: export SCAN_CHAINS = clk clk
build/srch_slice/%: export TOP_LAYER = M6
build/srch_slice/%: BLOCK_GDS =
build/srch_slice/%: export RESET_GATE = nor2

# the slice's views for the top: its outline and pins from the power grid on; its timing with ideal clocks from its
# placement, which the top's placement and CI use, and with its tree and extracted wires once it is routed
SLICE_LEF := build/srch_slice/views/srch_slice.lef
SLICE_IDEAL_LIBS := $(foreach corner,slow fast typical,build/srch_slice/views/ideal/srch_slice_$(corner).lib)
SLICE_LIBS := $(foreach corner,slow fast typical,build/srch_slice/views/srch_slice_$(corner).lib)
TOP_MEMORY_LIBS := $(KIT_LIB)/fakeram7_2048x39.lib $(KIT_LIB)/fakeram7_128x64.lib
build/srch_top/%: export MACRO_LEFS = $(KIT)/lef/fakeram7_2048x39.lef $(KIT)/lef/fakeram7_128x64.lef $(SLICE_LEF)
build/srch_top/%: export MACRO_LIBS_SLOW = $(TOP_MEMORY_LIBS) $(word 1,$(SLICE_LIBS))
build/srch_top/%: export MACRO_LIBS_FAST = $(TOP_MEMORY_LIBS) $(word 2,$(SLICE_LIBS))
build/srch_top/%: export MACRO_LIBS_TYPICAL = $(TOP_MEMORY_LIBS) $(word 3,$(SLICE_LIBS))
build/srch_top/3_%: export MACRO_LIBS_SLOW = $(TOP_MEMORY_LIBS) $(word 1,$(SLICE_IDEAL_LIBS))
build/srch_top/3_%: export MACRO_LIBS_FAST = $(TOP_MEMORY_LIBS) $(word 2,$(SLICE_IDEAL_LIBS))
build/srch_top/3_%: export MACRO_LIBS_TYPICAL = $(TOP_MEMORY_LIBS) $(word 3,$(SLICE_IDEAL_LIBS))
build/srch_top/%: export TEST_PORTS = scan_en test_mode
build/srch_top/%: export SCAN_CHAINS = clk clk hclk
build/srch_top/%: export TOP_LAYER = M7
build/srch_top/%: BLOCK_GDS = build/srch_slice/6_final.gds
build/srch_top/%: export RESET_GATE = and2

# synthesis maps to LVT and SLVT alone: offered RVT too, ABC took it for most cells
export SYNTH_LIBS := $(call lib_files,SS,LVT SLVT) $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
export FLOP_LIB := $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
export CLOCK_GATE_MIN_FLOPS := 4
export PERIOD_PS := 889
SYNTH_SETTINGS = $(SYNTH_LIBS) $(ABC_SCRIPT) $(FLOP_LIB) $(DONT_USE) $(CLOCK_GATE_MIN_FLOPS) $(PERIOD_PS) $(RESET_GATE) \
  $(shell yosys -V)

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
build/srch_top/3_1_global_place.sum: $(SLICE_IDEAL_LIBS)
build/srch_top/4_cts.sum: $(SLICE_LIBS)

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

# the top's detailed placement adds buffers for the wires that cross a slice to the common stage
build/srch_top/3_2_detail_place.sum: SETTINGS = $(PLACE_SETTINGS)
build/srch_top/3_2_detail_place.sum: build/srch_top/3_1_global_place.odb flow/srch_top_detail_place.tcl \
  flow/strip_buffers.tcl flow/timing.tcl flow/load.tcl constraints/srch_top_func.sdc FORCE
	$(update_sum)

build/srch_top/3_2_detail_place.odb: build/srch_top/3_2_detail_place.sum
	IN=build/srch_top/3_1_global_place.odb SDC=constraints/srch_top_func.sdc REPORTS=$(@D)/reports DESIGN=srch_top OUT=$@ \
	openroad -no_init -no_splash -exit flow/srch_top_detail_place.tcl $(log)

# scan chains, stitched by location once the cells are placed; chain k shifts on the k-th clock of SCAN_CHAINS
build/%/3_3_scan.sum: SETTINGS = $(OPENROAD_SETTINGS) $(SCAN_CHAINS)
build/%/3_3_scan.sum: build/%/3_2_detail_place.odb flow/scan_stitch.tcl flow/load.tcl FORCE
	$(update_sum)

build/%/3_3_scan.odb: build/%/3_3_scan.sum
	IN=build/$*/3_2_detail_place.odb $(openroad) flow/scan_stitch.tcl $(log)

# clock tree, then timing repair against the port budgets that the tree sets
build/%/4_cts.sum: SETTINGS = $(TIMING_SETTINGS)
build/%/4_cts.sum: build/%/3_3_scan.odb flow/cts.tcl flow/timing.tcl flow/load.tcl constraints/%_func.sdc FORCE
	$(update_sum)

build/%/4_cts.odb: build/%/4_cts.sum
	IN=build/$*/3_3_scan.odb $(timed) $(openroad) flow/cts.tcl $(log)

# the top's tree stage adds the balancing of its port registers to the common one
build/srch_top/4_cts.sum: SETTINGS = $(TIMING_SETTINGS)
build/srch_top/4_cts.sum: build/srch_top/3_3_scan.odb flow/srch_top_cts.tcl flow/clock_trunk.tcl flow/port_clocks.tcl \
  flow/strip_buffers.tcl flow/timing.tcl \
  flow/load.tcl constraints/srch_top_func.sdc FORCE
	$(update_sum)

# the port branches are rebuilt from measured arrivals, so the stage runs at a count of its own
build/srch_top/4_cts.sum build/srch_top/4_cts.odb: private THREADS = 4

build/srch_top/4_cts.odb: build/srch_top/4_cts.sum
	IN=build/srch_top/3_3_scan.odb SDC=constraints/srch_top_func.sdc REPORTS=$(@D)/reports DESIGN=srch_top OUT=$@ \
	openroad -no_init -no_splash -exit flow/srch_top_cts.tcl $(log)

# routing up to the level's top layer
ROUTE_SETTINGS = $(TIMING_SETTINGS) $(TOP_LAYER)

build/%/5_1_global_route.sum: SETTINGS = $(ROUTE_SETTINGS)
build/%/5_1_global_route.sum: build/%/4_cts.odb flow/global_route.tcl flow/timing.tcl flow/load.tcl constraints/%_func.sdc FORCE
	$(update_sum)

build/%/5_1_global_route.odb: build/%/5_1_global_route.sum
	IN=build/$*/4_cts.odb $(timed) $(openroad) flow/global_route.tcl $(log)

# the trunk's stages padded again on a global route's wires, in a session of its own
build/srch_top/5_0_trunk.sum: SETTINGS = $(ROUTE_SETTINGS)
build/srch_top/5_0_trunk.sum: build/srch_top/4_cts.odb flow/srch_top_trunk.tcl flow/srch_top_route_layers.tcl \
  flow/srch_top_side_blockages.tcl flow/clock_trunk.tcl flow/timing.tcl flow/load.tcl constraints/srch_top_func.sdc FORCE
	$(update_sum)

build/srch_top/5_0_trunk.odb: build/srch_top/5_0_trunk.sum
	IN=build/srch_top/4_cts.odb SDC=constraints/srch_top_func.sdc REPORTS=$(@D)/reports DESIGN=srch_top OUT=$@ \
	openroad -no_init -no_splash -exit flow/srch_top_trunk.tcl $(log)

build/srch_top/5_1_global_route.sum: SETTINGS = $(ROUTE_SETTINGS)
build/srch_top/5_1_global_route.sum: build/srch_top/5_0_trunk.odb flow/srch_top_global_route.tcl \
  flow/srch_top_route_layers.tcl flow/srch_top_side_blockages.tcl flow/timing.tcl flow/load.tcl \
  constraints/srch_top_func.sdc FORCE
	$(update_sum)

build/srch_top/5_1_global_route.odb: build/srch_top/5_1_global_route.sum
	IN=build/srch_top/5_0_trunk.odb SDC=constraints/srch_top_func.sdc REPORTS=$(@D)/reports DESIGN=srch_top OUT=$@ \
	openroad -no_init -no_splash -exit flow/srch_top_global_route.tcl $(log)

# the top's detailed route is the longest stage of the flow (two hours and more on eight threads), so it runs on
# twelve, pinned like every other stage's count; private, since a target's variables otherwise pass to the stages
# that it depends on
build/srch_top/5_2_route.sum build/srch_top/5_2_route.odb: private THREADS = 12

build/%/5_2_route.sum: SETTINGS = $(ROUTE_SETTINGS)
build/%/5_2_route.sum: build/%/5_1_global_route.odb flow/detail_route.tcl flow/load.tcl FORCE
	$(update_sum)

build/%/5_2_route.odb: build/%/5_2_route.sum
	IN=build/$*/5_1_global_route.odb REPORTS=$(@D)/reports $(openroad) flow/detail_route.tcl $(log)

# the top's detailed route keeps off the columns beside the slices below M7
build/srch_top/5_2_route.sum: SETTINGS = $(ROUTE_SETTINGS)
build/srch_top/5_2_route.sum: build/srch_top/5_1_global_route.odb flow/srch_top_detail_route.tcl \
  flow/srch_top_side_blockages.tcl flow/load.tcl FORCE
	$(update_sum)

build/srch_top/5_2_route.odb: build/srch_top/5_2_route.sum
	IN=build/srch_top/5_1_global_route.odb REPORTS=$(@D)/reports DESIGN=srch_top OUT=$@ \
	openroad -no_init -no_splash -exit flow/srch_top_detail_route.tcl $(log)

# fill, then the netlist, parasitics and constraints beside the database
build/%/6_final.sum: SETTINGS = $(TIMING_SETTINGS)
build/%/6_final.sum: build/%/5_2_route.odb flow/final.tcl flow/timing.tcl flow/load.tcl constraints/%_func.sdc FORCE
	$(update_sum)

build/%/6_final.odb: build/%/6_final.sum
	IN=build/$*/5_2_route.odb $(timed) $(openroad) flow/final.tcl $(log)

# the top's final stage reads the flavour recovery after the ECO stage, the slice's the recovery after its route
include flow/eco.mk
include flow/recover.mk

# the final stage writes the netlist, parasitics, DEF and constraints beside the database, so a check that reads one
# of them waits for that stage (without these rules a clean build found no rule for them, and a rebuilt ECO stage
# came after the power-cycle simulation that read its netlist)
$(foreach level,srch_slice srch_top,$(eval build/$(level)/6_final.v build/$(level)/6_final.spef build/$(level)/6_final.def \
  build/$(level)/6_final.sdc: build/$(level)/6_final.odb ;))

# layout: the kit's cells, and at the top the slice's own GDS
GDS_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(MACRO_LEFS)
GDS_CELLS := $(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
build/srch_top/6_final.gds.sum: build/srch_slice/6_final.gds

build/%/6_final.gds.sum: SETTINGS = $(GDS_LEFS) $(GDS_CELLS) $(shell klayout -v)
build/%/6_final.gds.sum: build/%/6_final.odb flow/gds.py FORCE
	$(update_sum)

build/%/6_final.gds: build/%/6_final.gds.sum
	klayout -zz -rd kit=$(KIT) -rd design=$* -rd source=build/$*/6_final.def -rd lefs="$(GDS_LEFS)" \
	  -rd cells="$(GDS_CELLS)" -rd blocks="$(BLOCK_GDS)" -rd out=$@ -r flow/gds.py > $(@D)/logs/6_final_gds.log 2>&1 \
	  || { tail -40 $(@D)/logs/6_final_gds.log; exit 1; }

# views: an abstract, and a timing model a corner, each in a session of its own, since with several corners loaded
# the fast view takes the slow clock-to-output
build/%.lef.sum: SETTINGS = $(OPENROAD_SETTINGS)
build/srch_slice/views/srch_slice.lef.sum: build/srch_slice/2_3_pdn.odb flow/abstract_lef.tcl flow/load.tcl FORCE
	$(update_sum)

build/srch_top/views/srch_top.lef.sum: build/srch_top/6_final.odb flow/abstract_lef.tcl flow/load.tcl FORCE
	$(update_sum)

build/srch_slice/views/srch_slice.lef: build/srch_slice/views/srch_slice.lef.sum
	DESIGN=srch_slice IN=build/srch_slice/2_3_pdn.odb OUT=$@ openroad -no_init -no_splash -exit flow/abstract_lef.tcl $(log)

build/srch_top/views/srch_top.lef: build/srch_top/views/srch_top.lef.sum
	DESIGN=srch_top IN=build/srch_top/6_final.odb OUT=$@ openroad -no_init -no_splash -exit flow/abstract_lef.tcl $(log)

IDEAL_SOURCE := build/srch_slice/3_1_global_place.odb
$(SLICE_IDEAL_LIBS:=.sum): SETTINGS = $(TIMING_SETTINGS)
$(SLICE_IDEAL_LIBS:=.sum): $(IDEAL_SOURCE) flow/timing_model.tcl flow/timing.tcl flow/load.tcl constraints/srch_slice_func.sdc \
  $(LIBS_SLOW) $(LIBS_FAST) $(LIBS_TYPICAL) FORCE
	$(update_sum)

$(SLICE_IDEAL_LIBS): build/srch_slice/views/ideal/srch_slice_%.lib: build/srch_slice/views/ideal/srch_slice_%.lib.sum
	DESIGN=srch_slice CORNER=$* SDC=constraints/srch_slice_func.sdc IN=$(IDEAL_SOURCE) OUT=$@ \
	openroad -no_init -no_splash -exit flow/timing_model.tcl $(log)

# the top times the slices with their routed views, whose arcs follow the clock-pin and data-pin slews it gives (ps)
VIEW_SLEWS := 5 10 20 40 80 160 320 640
TOP_LIBS := $(foreach corner,slow fast typical,build/srch_top/views/srch_top_$(corner).lib)
$(TOP_LIBS:=.sum): SETTINGS = $(TIMING_SETTINGS)
$(SLICE_LIBS:=.sum): SETTINGS = $(TIMING_SETTINGS) $(VIEW_SLEWS)
$(SLICE_LIBS:=.sum): build/srch_slice/6_final.odb constraints/srch_slice_func.sdc flow/timing_model_slews.tcl \
  flow/merge_timing_model.py
$(TOP_LIBS:=.sum): build/srch_top/6_final.odb constraints/srch_top_func.sdc
$(SLICE_LIBS:=.sum) $(TOP_LIBS:=.sum): flow/timing_model.tcl flow/timing.tcl flow/load.tcl $(LIBS_SLOW) $(LIBS_FAST) \
  $(LIBS_TYPICAL) FORCE
	$(update_sum)

routed_model = DESIGN=$(1) CORNER=$* SDC=constraints/$(1)_func.sdc IN=build/$(1)/6_final.odb SPEF=build/$(1)/6_final.spef \
  OUT=$@ openroad -no_init -no_splash -exit flow/timing_model.tcl $(log)

$(SLICE_LIBS): build/srch_slice/views/srch_slice_%.lib: build/srch_slice/views/srch_slice_%.lib.sum
	SLEWS="$(VIEW_SLEWS)" $(call routed_model,srch_slice)

$(TOP_LIBS): build/srch_top/views/srch_top_%.lib: build/srch_top/views/srch_top_%.lib.sum
	$(call routed_model,srch_top)

include flow/handoff.mk

# stage groups
synth: build/srch_slice/1_synth.v build/srch_top/1_synth.v
floorplan: build/srch_slice/2_3_pdn.odb build/srch_top/2_3_pdn.odb
place: build/srch_slice/3_3_scan.odb build/srch_top/3_3_scan.odb
cts: build/srch_slice/4_cts.odb build/srch_top/4_cts.odb
route: build/srch_slice/5_2_route.odb build/srch_top/5_3_eco.odb
final: build/srch_slice/6_final.odb build/srch_top/6_final.odb
gds: build/srch_slice/6_final.gds build/srch_top/6_final.gds
views: $(SLICE_LEF) $(SLICE_IDEAL_LIBS)
handoff: gds $(SLICE_LEF) build/srch_top/views/srch_top.lef $(SLICE_LIBS) $(TOP_LIBS) handoff-views handoff-check pin-order

# checks; each level on its own, so that make -k reports both
signoff_early = signoff run -j $(THREADS) signoff/$(1).toml --early $(2)
check_floorplan = openroad -python -exit scripts/check_floorplan.py $(1) $(2) --floorplan build/$(1)/2_2_floorplan.odb $(3)
.PHONY: bench-slice bench-top early-slice early-top check-slice check-top check-place-slice check-place-top signoff-slice signoff-top own-checks-final

bench: bench-slice bench-top
bench-slice:
	signoff run -j $(THREADS) signoff/srch_slice.toml --only lock,design,bench,coverage,mutants
bench-top:
	signoff run -j $(THREADS) signoff/srch_top.toml --only lock,design,bench,coverage,mutants

early: early-slice early-top
early-slice: build/srch_slice/3_1_global_place.odb
	$(call signoff_early,srch_slice,$<)
early-top: build/srch_top/1_synth.v $(SLICE_LEF) $(SLICE_IDEAL_LIBS)
	$(call signoff_early,srch_top,$< -D slice_views=build/srch_slice/views/ideal)

check: check-slice check-top
check-slice: build/srch_slice/3_1_global_place.odb
	$(call check_floorplan,srch_slice,$<,--placed --signal-layer M6)
check-top: build/srch_top/2_3_pdn.odb
	$(call check_floorplan,srch_top,$<,--signal-layer M7 --upf upf/srch_top.upf)

check-place: check-place-slice check-place-top
check-place-slice: build/srch_slice/3_3_scan.odb
	$(call check_floorplan,srch_slice,$<,--placed --legal --signal-layer M6)
check-place-top: build/srch_top/3_3_scan.odb
	$(call check_floorplan,srch_top,$<,--placed --legal --signal-layer M7 --upf upf/srch_top.upf)

ci: bench early check

# the whole sign-off, the slice first, since the top's run reads the slice's verdict
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, --release applies the release bars
SIGNOFF_ARGS ?=
signoff-slice: build/srch_slice/6_final.gds $(SLICE_LIBS)
	signoff run -j $(THREADS) signoff/srch_slice.toml $(SIGNOFF_ARGS)
# the IR sum reads both runs' reports, whatever the verdicts
signoff-top: signoff-slice handoff
	status=0; signoff run -j $(THREADS) signoff/srch_top.toml $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) ir-sum || status=1; exit $$status

# with make -k, the project's own checks run whatever the verdicts; the measurements of own-checks take each level's
# latest database, so within a sign-off they wait for the final ones
signoff: signoff-top scan-sim xcheck power-cycle own-checks-final flat-timing upf-check .WAIT release-targets leakage
own-checks-final: build/srch_slice/6_final.odb build/srch_top/6_final.odb
	$(MAKE) own-checks

include flow/checks.mk
