include = "signoff/sync_channel.limits.toml"

# ECO 1 on the released partition: a small patch, and no start cell moved
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0
