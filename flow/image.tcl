# ----------------------------------------------------------------------
# image.tcl    picture of a stage's layout
# ----------------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/$::env(STAGE_DB).odb

set image $reports/$::env(STAGE_DB).png

# A level may draw its routed layout with a script of its own. The
# placement pictures keep the plain view, because their stages do not
# take that script as an input.
set level_image flow/${design}_image.tcl
if {$::env(STAGE_DB) eq "6_final" && [file exists $level_image]} {
    source $level_image
} else {
    # The web renderer draws without a display, so no X server is needed.
    save_image -web -width 1600 $image
}
