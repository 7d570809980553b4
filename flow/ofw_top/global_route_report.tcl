# Figures after global route
source [file join [file dirname [info script]] stage_report.tcl]
top_stage_report grt
