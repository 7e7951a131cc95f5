# supply connectivity before the stock drop analysis
# The stock final report stops the whole stage on the first supply net whose check fails
# (PSM-0069), before the timing and area reports are written. The check is made here first, on
# the same database after the same global_connect, and each net's error file names what is not
# connected. A net that fails is taken out of the stock analysis, the failure is printed, and
# signoff's grid and ir checks, which judge the block, report it again.
global_connect
foreach {kind names} [list PWR_NETS_VOLTAGES $::env(PWR_NETS_VOLTAGES) GND_NETS_VOLTAGES $::env(GND_NETS_VOLTAGES)] {
  set kept {}
  foreach {net voltage} $names {
    set errors $::env(REPORTS_DIR)/supply_$net.rpt
    if {[catch {check_power_grid -net $net -error_file $errors} message] || !$message} {
      puts "memctl: SUPPLY CHECK FAILED on $net ($message), see $errors; its drop analysis is left to signoff"
    } else {
      lappend kept $net $voltage
    }
  }
  set ::env($kind) $kept
}
