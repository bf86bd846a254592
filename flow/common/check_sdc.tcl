source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)

# The constraints are judged as sign-off reads them, with scan_en held by its mode.
unset -nocomplain ::env(REASM_SCAN_FREE)
utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::redirectStringEnd]
puts $messages

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup [utl::redirectStringEnd]
puts $setup

set failures {}
foreach line [split $messages \n] {
  if {[regexp {not found|matches nothing|no objects|no valid objects|STA-0(366|351|352|353|354|355|357)} $line]} {
    lappend failures $line
  }
}
foreach line [split $setup \n] {
  if {[regexp {[Ww]arning} $line]} {
    lappend failures $line
  }
}
if {[llength $failures]} {
  utl::error FLW 961 "constraints $::env(CHECK_SDC) on $::env(CHECK_DATABASE):\n[join $failures \n]"
}
utl::info FLW 962 "constraints $::env(CHECK_SDC): every name matched and every endpoint is constrained"
