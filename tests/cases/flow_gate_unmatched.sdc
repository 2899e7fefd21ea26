# The functional constraints with one exception on a misspelt port; the flow gate must fail on it.
source constraints/func.sdc
set_false_path -from [get_ports req_vaild]
