# constraints with an exception whose port does not exist
set constraints tests/cases/flow_unmatched_constraint.sdc
