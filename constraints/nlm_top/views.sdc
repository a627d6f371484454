# nlm_top, timing views

# The views are written without input drivers, since a driver would be counted
# into every arc. nlm_top.sdc is read unchanged, as sign-off reads it, with
# set_driving_cell stood down for the time it takes to read it.
if {![info exists ::nlm_mode]} {
    error "views.sdc: set ::nlm_mode to func or bypass before reading it"
}
rename set_driving_cell ::nlm_views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] nlm_top.sdc]
rename set_driving_cell {}
rename ::nlm_views_set_driving_cell set_driving_cell
