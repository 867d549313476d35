# Gives out_ready its bare setup budget, without the clock arrival that the
# hand-off SDC must add to it.
/get_ports out_ready/s/-max [0-9.-]*/-max 355/
