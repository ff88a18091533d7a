[tasks]
accounting
pending
line_short
lane_out

[options]
accounting: mode prove
accounting: depth 1
pending: mode prove
pending: depth 1
line_short: mode bmc
line_short: depth 300
lane_out: mode bmc
lane_out: depth 300

[engines]
accounting: smtbmc yices
pending: smtbmc yices
line_short: abc bmc3
lane_out: abc bmc3

[script]
accounting: read_slang --top source_out_props leq_intake.sv leq_slot_state.sv leq_release.sv source_out_props.sv
pending: read_slang --top source_out_props -D PENDING leq_intake.sv leq_slot_state.sv leq_release.sv source_out_props.sv
line_short: read_slang --top source_out_props -D CHECK_FAILS -D LINE_SHORT leq_intake.sv leq_slot_state.sv leq_release.sv source_out_props.sv
lane_out: read_slang --top source_out_props -D CHECK_FAILS -D LANE_OUT leq_intake.sv leq_slot_state.sv leq_release.sv source_out_props.sv
chformal -remove a:src=leq_*
prep -top source_out_props

[files]
../rtl/leq_intake.sv
../rtl/leq_slot_state.sv
../rtl/leq_release.sv
source_out_props.sv
