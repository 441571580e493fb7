# scan_en in shift keeps 2 ns of the 10 ns cycle inside the partition, and
# the top delivers it no earlier than 70 ps after the partition's mean clock.
# The partitions include this ahead of their pin budgets, whose default entry
# would otherwise bind scan_en.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.070, 7.972]
