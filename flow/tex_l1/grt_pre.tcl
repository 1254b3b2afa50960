# tex_l1 before global routing: routing resources (setup.tcl), then the
# committed SDC read again on the routes
tex_routing_resources
source $::env(TEX_ROOT)/flow/lib/grt_sdc.tcl
