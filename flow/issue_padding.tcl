# Issue window cells keep a free site on each side, which the issue-loop change after netlist freeze can use.
# The database does not keep padding, so every step that legalizes sets it again. A revision without the
# change reserve sets ISSUE_WINDOW_PADDING to 0.
if {![info exists ::env(ISSUE_WINDOW_PADDING)] || $::env(ISSUE_WINDOW_PADDING)} {
  set_placement_padding -instances [get_cells u_replay.u_issue.*] -left 1 -right 1
}
