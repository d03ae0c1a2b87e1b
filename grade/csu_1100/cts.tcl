set grade_dir [file dirname [info script]]
source [file join $grade_dir .. .. flow cts.tcl]
source [file join $grade_dir skew.tcl]
