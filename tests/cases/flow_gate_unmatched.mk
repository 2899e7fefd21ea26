# Gives the flow gate an SDC with a constraint that matches nothing; the gate must fail.
GATE_SDC_FUNC = tests/cases/flow_gate_unmatched.sdc
