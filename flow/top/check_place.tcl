# ============================================================================
# check_place.tcl : constraints, legality and supplies after placement
# ============================================================================

# Sourced at the end of a place stage, with the design, its Liberty and the
# read_sdc output in ::sdc_output. Run alone, it loads them itself from
# CHECK_ODB, CHECK_LIBS and CHECK_SDC (the partition's placed database in CI).
if {[info exists ::env(CHECK_ODB)]} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(CHECK_SDC)} message]
  set ::sdc_output [sta::redirect_string_end]
  puts -nonewline $::sdc_output
  if {$failed} {
    error "read_sdc: $message"
  }
}

set failures {}

# ----------------------------------------------------------------------------
# constraints that match nothing
# ----------------------------------------------------------------------------

set unmatched [regexp -all -line -inline {^.*(not found|no valid objects).*$} $::sdc_output]
if {[llength $unmatched]} {
  lappend failures "[llength $unmatched] SDC warnings of names that match nothing"
}

# ----------------------------------------------------------------------------
# unconstrained endpoints, missing delays, clocks and loops
# ----------------------------------------------------------------------------

if {![check_setup -verbose]} {
  lappend failures "check_setup finds unconstrained or unclocked paths"
}
report_checks -unconstrained -group_path_count 5 -format end

# ----------------------------------------------------------------------------
# legality, macros included
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# ----------------------------------------------------------------------------
# supplies
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr loose
    }
  }
}
puts "unconnected supply pins: $loose"
if {$loose} {
  lappend failures "$loose supply pins are on no net"
}

set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  lappend supplies [$net getSigType]
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend failures "check_power_grid [$net getName]: $message"
  }
}

foreach kind {POWER GROUND} {
  if {$kind ni $supplies} {
    lappend failures "the design has no $kind net"
  }
}

# ----------------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  foreach failure $failures {
    puts "PLACE CHECK FAIL: $failure"
  }
  error "[llength $failures] placement checks failed"
}
puts "PLACE CHECK PASS: [$block getName]"
