# Congestion map of the global route

source [file join [file dirname [info script]] common.tcl]

# The stage's routes again on its database (the routes themselves are not kept in it)
read_stage $flow_build/6_grt.odb slow 1
source $flow_root/fastroute.tcl
global_route -congestion_iterations 30

# The heat map fills only inside the GUI, which is opened offscreen for the picture and closed again
set ::congestion_picture $report_dir/6_grt_congestion.png
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -resolution 2 $::congestion_picture
    gui::hide
} false
if {![file exists $congestion_picture] || [file size $congestion_picture] < 10000} {
    error "congestion map was not written"
}
