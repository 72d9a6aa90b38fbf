# Setup slack by path class on the global routes

source [file join [file dirname [info script]] slack_classes.tcl]
report_slack_classes $::env(REPORTS_DIR)/5_slack_classes.rpt "global route"
