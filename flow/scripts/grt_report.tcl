# Global route report

source [file join [file dirname [info script]] stage_report.tcl]

report_stage_timing "global route"
report_clock_trees $::env(REPORTS_DIR)/5_clock_trees.txt
