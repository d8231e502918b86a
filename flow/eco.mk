# timing repair on the routed database: slew and load, then setup at the slow corner and hold at the fast one on
# extracted wires, with only the touched nets routed again. At the top it is mostly detailed routing, so it takes the
# route stage's thread count
build/srch_top/5_3_eco.sum build/srch_top/5_3_eco.odb: private THREADS = 12
build/srch_top/5_3_eco.sum: $(SLICE_LIBS)

build/%/5_3_eco.sum: SETTINGS = $(ROUTE_SETTINGS)
build/%/5_3_eco.sum: build/%/5_2_route.odb flow/eco.tcl flow/timing.tcl flow/load.tcl constraints/%_func.sdc \
  $(LIBS_SLOW) $(LIBS_FAST) FORCE
	$(update_sum)

build/%/5_3_eco.odb: build/%/5_3_eco.sum
	IN=build/$*/5_2_route.odb $(timed) $(openroad) flow/eco.tcl $(log)
