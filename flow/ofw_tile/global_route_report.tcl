# Figures after global route
source [file join [file dirname [info script]] stage_report.tcl]
tile_stage_report grt
