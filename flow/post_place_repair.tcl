# Before the timing repair after placement

source [file join $::env(HEATHER_ROOT) flow dont_use.tcl]
source [file join $::env(HEATHER_ROOT) flow tie_padding.tcl]
source [file join $::env(HEATHER_ROOT) flow buffer_trees.tcl]
