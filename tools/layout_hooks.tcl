# Layout tool commands that OpenROAD lacks, used by the flow scripts

# Keep a net's routing on a range of layers
proc route_on_layers {net layers} {
    set_net_routing -layers $layers [get_nets $net]
}
