# The last voltage row of VDD ends after its y location
# Expect: ir: VDD.voltage.csv line
lines = texts["VDD.voltage.csv"].rstrip("\n").split("\n")
lines[-1] = lines[-1].rsplit(",", 1)[0]
texts["VDD.voltage.csv"] = "\n".join(lines) + "\n"
