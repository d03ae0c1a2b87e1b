# Parasitic extraction as sign-off extracts: the platform's rules, with the kit's cut resistances,
# which the rules leave out. The ECO stage carries its own copy of this procedure.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# Extraction reorders every wire it reads and drops the detailed router's patches. Each net's
# wiring is therefore copied aside first and put back once the parasitics are read, and the
# extracted RC network is removed from the database again. With no corners named, the SPEF is
# read for the one corner loaded.
proc extract {spef {corners {}}} {
  set block [ord::get_db_block]
  set kept {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend kept $net $copy
    }
  }

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  if {[llength $corners]} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }

  foreach {net copy} $kept {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
  }
  $block destroyParasitics [$block getNets]
}
