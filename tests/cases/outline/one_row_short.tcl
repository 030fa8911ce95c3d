# Square derivative one row short

source [file join [file dirname [info script]] .. .. .. flow settings_sq.tcl]
set CORE_ROWS 701
