# The functional constraints are read without their driving cell, so the written arcs do not carry a
# driver delay on the clock ports. The top keeps its constraints in one file, hence the filter.
set views_source [open constraints/boyle_dir.func.sdc]
set views_text [read $views_source]
close $views_source
if {[regsub -all -line {^set_driving_cell\M.*$} $views_text {} views_text] != 1} {
    error "constraints/boyle_dir.func.sdc: expected exactly one set_driving_cell line"
}
eval $views_text
