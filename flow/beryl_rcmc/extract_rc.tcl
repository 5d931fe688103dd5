# Sign-off's extraction of a routed database (EXTRACT_DESIGN), written as one
# SPEF per corner (EXTRACT_PREFIX_slow.spef, EXTRACT_PREFIX_fast.spef): the
# kit's rules (EXTRACT_RULES), sign-off's resistance on each via cut (as in
# parasitics.tcl), and capacitance 1.12 times nominal at the slow corner and
# 0.88 times at the fast. It runs in a session of its own, since
# extract_parasitics rewrites the routed wires that it reads and drops
# patches of the detailed router: on the flow's test block, 407 of the DEF's
# 3,768 RECT patches; in development run ant2 of the top's antenna stage,
# which extracted its own database after each round, sign-off's routing
# check then found 7,425 Metal2 minimum-area faults.
read_db $::env(EXTRACT_DESIGN)
set tech [ord::get_db_tech]
dict for {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach {corner scale} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
  # adjust_rc keeps its factor and scales by the ratio of the next one to it,
  # so that without this the fast corner came out 0.88 / 1.12 times nominal
  # (development run ant2)
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
}
