# ===========================================================================
# layout_options.tcl  router options beyond OpenROAD's, by flow step
# ===========================================================================

# The layout flow calls each step with OpenROAD's options and appends these,
# which laypnr takes besides. The values are the flow's own settings.
proc router_options {step} {
    switch -- $step {
        clock_tree_synthesis {
            # Bound on all skew; without it the tree spends skew on timing.
            # The slew aim at register clock pins, where the flow sets one.
            set options [list -max_skew $::clock_max_skew]
            if {[info exists ::clock_max_slew] && $::clock_max_slew ne ""} {
                lappend options -max_slew $::clock_max_slew
            }
            return $options
        }
        repair_design {
            # Nets of ports under case analysis (scan_en, test_mode) are
            # buffered too; without it they keep all their loads.
            return [list -case_ports]
        }
        default {
            return {}
        }
    }
}

# Keeps nets to a range of routing layers in global and detailed routing and
# in repair (set_net_routing, laypnr's own).
proc route_on_layers {nets low high} {
    if {[llength $nets]} {
        set_net_routing -layers $low-$high [get_nets $nets]
    }
}

# Times each input of a gate on its own, as sign-off's timer does
# (set_joint_inputs, laypnr's own). By default the router times inputs that
# carry one signal as switching together, which speeds some early edges: on
# layout run L27 it took 82 ps off an o22ai_1 behind host_out_ready and gave
# that port's slow Liberty model a hold arc 56 ps above flat timing.
proc gate_inputs_one_by_one {} {
    set_joint_inputs 0
}
