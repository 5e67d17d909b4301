# -----------------------------------------------------------------------------
# steps.tcl : named steps that the layout tool's hook may add
# -----------------------------------------------------------------------------

namespace eval flow {}

# Run the procedure tool_step_NAME if the hook file defined one. A flow that
# runs without the hook skips the step.
proc flow::tool_step {name} {
    if {[info procs ::tool_step_$name] ne ""} {
        puts "flow: tool step $name"
        uplevel #0 ::tool_step_$name
        return 1
    }
    return 0
}
