# ECO 1 route with the start wires held, first step: the placed database as
# DEF, from which the scratch session of flow/eco1_held_route.tcl starts
# (the router's special nets serve as held wires only in a session read from
# DEF, not from the database).

read_db $::env(HELD_DB)
write_def $::env(HELD_DEF)
