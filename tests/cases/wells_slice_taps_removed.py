# The slice loses the tap cells of its southern half, so the n-wells there reach none
# Expect: n-wells reach no tap
block = layout.cell("bfe_slice")
half = block.bbox().center().y
# Chosen before any is deleted, since each deletion makes the next bounding box a new computation
doomed = [instance for instance in block.each_inst()
          if instance.cell.name.startswith("TAPCELL") and instance.bbox().top < half]
for instance in doomed:
    instance.delete()
