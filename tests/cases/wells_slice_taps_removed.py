# The slice loses the tap cells of its southern half, so the n-wells there reach none
# Expect: n-wells reach no tap
block = layout.cell("bfe_slice")
half = block.bbox().center().y
for instance in list(block.each_inst()):
    if instance.cell.name.startswith("TAPCELL") and instance.bbox().top < half:
        instance.delete()
