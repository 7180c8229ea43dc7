include = "signoff/sync_channel.limits.toml"

# ECO 2 repairs on the ECO 1 partition: a small patch, and no start cell moved
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0
