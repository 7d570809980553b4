# Bad input for check_integration: wake_irq moved from the notch's inner edge to the bottom edge
set start [string first "\n  PIN wake_irq\n" $lef_text]
set end [string first "\n  END wake_irq\n" $lef_text]
if {$start < 0 || $end < $start} {
  error "no pin wake_irq in the LEF"
}
set section [string range $lef_text $start $end]
set moved [regsub -all -line {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;)} $section {\1\2 0 \4 [expr {\5 - \3}]\6}]
set lef_text [string replace $lef_text $start $end [subst -nobackslashes -novariables $moved]]
