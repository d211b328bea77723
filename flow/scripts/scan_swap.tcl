# Scan flop swap

# scan_replace fails on ASAP7, so each plain rising-edge flop becomes the scan
# flop of its drive and Vt by odb. SE joins the partition's scan enable. Until
# the chains are stitched, SI takes the flop's own output, so that no tie cells
# are added and each output already carries the load its chain will put on it.
set db [ord::get_db]
set block [ord::get_db_block]

# The scan enable is named by its net. Where synthesis has named it after
# one of its loads, it is found by a pin that it drives (SCAN_ENABLE_PIN)
# and given back the name SCAN_ENABLE_NET, which the stitcher looks for.
if {[env_var_exists_and_non_empty SCAN_ENABLE_PIN]} {
  lassign [split $::env(SCAN_ENABLE_PIN) /] owner pin
  set enable [[[$block findInst $owner] findITerm $pin] getNet]
  if {$enable ne "NULL" && [$enable getName] ne $::env(SCAN_ENABLE_NET)} {
    $enable rename $::env(SCAN_ENABLE_NET)
  }
} else {
  set enable [$block findNet $::env(SCAN_ENABLE_NET)]
}
if {$enable eq "NULL"} {
  error "scan enable net $::env(SCAN_ENABLE_NET) not found"
}

set skip [env_var_or_empty SCAN_SKIP_INSTANCES]
set swapped 0
set left {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
  if {[regexp {^(SDF|ICG)} $master]} continue
  set name [$inst getName]

  set skipped 0
  foreach pattern $skip {
    if {[string match $pattern $name]} { set skipped 1 }
  }
  if {$skipped} continue

  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    lappend left "$name ($master)"
    continue
  }

  # Rebuild the instance under its own name, since swapMaster needs equal pins.
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    if {$pin eq "QN" && $net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_qn]
    }
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
    if {$pin eq "QN"} {
      [$scan findITerm SI] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}

if {[llength $left]} {
  error "flops without a scan twin: [join $left {, }]"
}
puts "Scan swap: $swapped flops replaced by SDFH, [llength $skip] patterns kept off the chains"
