# The release's script, with the operators built as an earlier run built them (SYNTH_LIKE) and this
# run's own choices written for a later one (SYNTH_CHOICES).
if {[info exists ::env(SYNTH_LIKE)]} {
    rename synthesize synthesize_anew
    proc synthesize {args} {
        synthesize_anew {*}$args -like $::env(SYNTH_LIKE)
    }
}
source [file join [file dirname [info script]] synth.tcl]
if {[info exists ::env(SYNTH_CHOICES)]} {
    report_choices > $::env(SYNTH_CHOICES)
}
