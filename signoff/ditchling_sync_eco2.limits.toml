include = "signoff/ditchling_sync.limits.toml"

# ECO 2 repairs the top's own logic on its released layout: a small patch, and no start cell moved
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0
