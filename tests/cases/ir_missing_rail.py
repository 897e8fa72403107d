# The ground rail's voltages were not written
# Expect: ir: VSS.voltage.csv is missing
del texts["VSS.voltage.csv"]
