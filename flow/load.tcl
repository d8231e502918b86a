set kit $::env(KIT)
set_thread_count $::env(THREADS)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# a macro by the name of its instance or of the wrapper that holds it
proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact [split [$inst getName] /] $name] >= 0} {
      return $inst
    }
  }
  error "no macro under $name"
}

proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}
