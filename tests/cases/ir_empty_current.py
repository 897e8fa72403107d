# The supply rail's current file is empty
# Expect: ir: VDD.current.csv is empty
texts["VDD.current.csv"] = ""
