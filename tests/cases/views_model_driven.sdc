source constraints/func.sdc
