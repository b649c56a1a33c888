# hand-off sessions: the layout tool with its run record, through tools/handoff.tcl, which names the messages
# let through in each
handoff_layout = LAYOUT_SCRIPT=$(1) laypnr --no-guess --run-record $(2) -exit tools/handoff.tcl
