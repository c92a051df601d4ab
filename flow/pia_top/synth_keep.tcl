# The feeders are parameterised, so their module names are mangled past what
# SYNTH_KEEP_MODULES can name. Keep them by pattern, with the mesh ports, so
# that the floorplan finds both by module.
setattr -mod -set keep_hierarchy 1 pia_mesh_port {$paramod*pia_feeder*}

# keep_hierarchy -min_cost needs a cost on every black box
setattr -mod -set gate_cost_equivalent 1 =pia_tile

# registers keep their RTL names: equal registers stay apart and no state
# machine is recoded, so that the netlist's registers pair with the RTL's
yosys proc
setattr -set fsm_encoding {"none"} w:*
setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff} {t:$dffsr} {t:$dlatch}
