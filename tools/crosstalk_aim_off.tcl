# Sourced at the end of flow/post_detail_route.tcl and of the ECO's repair:
# the routed database is written without the layout tool's aim at crosstalk,
# so that the stage reports, views and checks that read it time it plainly,
# as sign-off does.
set_signoff_aim -off
set_signoff_parts -reset
