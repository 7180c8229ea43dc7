include = "signoff/ditchling_sync.limits.toml"

# ECO 1 leaves the top's own cells where they were
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
