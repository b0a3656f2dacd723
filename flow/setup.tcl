set build $::env(CHEST_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set constraints $::env(CHEST_CONSTRAINTS)
set_thread_count $::env(NUM_CORES)
file mkdir $build/reports

set sram_masters {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeram7_64x28 fakeram7_256x32}

# technology and cells, read once by the first stage, after that from the database
if {[ord::get_db_tech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# slow and fast corners, the srams have one typical view for both; the fast cell views are of a later
# release whose arcs differ slightly from the slow ones (STA-1111 for every such arc)
suppress_message STA 1212
suppress_message STA 1111
define_corners ss ff
set cell_libraries $platform/lib/NLDM
foreach {corner tag} {ss SS ff FF} {
  foreach flavor {LVT RVT SLVT} {
    read_liberty -corner $corner $cell_libraries/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $cell_libraries/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $cell_libraries/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $cell_libraries/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $cell_libraries/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  foreach macro $sram_masters {
    read_liberty -corner $corner $cell_libraries/$macro.lib
  }
}

# instances with a supply pin on no net, or on the wrong one
proc unconnected_supplies {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# detailed routing takes about 26 GB whatever the thread count, so when both revisions are built at
# once their routers take turns on a lock file, which names the process that holds it.
# CHEST_ROUTE_LOCK=none lets them run side by side, on a machine with swap to hold both
proc route_lock {} {
  set path [expr {[info exists ::env(CHEST_ROUTE_LOCK)] ? $::env(CHEST_ROUTE_LOCK) : "/tmp/chest-detail-route.lock"}]
  set ::route_lock_path $path
  if {$path eq "none"} {
    puts "router lock: none, routers may run side by side"
    return
  }
  set waited 0
  while {[catch {open $path {WRONLY CREAT EXCL}} file]} {
    if {![catch {open $path} holder_file]} {
      set holder [string trim [read $holder_file]]
      close $holder_file
      if {[string is integer -strict $holder] && ![file exists /proc/$holder]} {
        file delete $path
        continue
      }
    }
    if {!$waited} {
      puts "waiting for the router lock $path"
    }
    set waited 1
    after 30000
  }
  puts $file [pid]
  close $file
}

proc route_unlock {} {
  if {$::route_lock_path ne "none"} {
    file delete $::route_lock_path
  }
}
