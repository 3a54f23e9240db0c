# Layout settings by stage

# Threads and cores of one layout run
LAYOUT_THREADS ?= 8
LAYOUT_CPUS ?= 0-7

# Partition floorplan
# The outline was fixed at RTL freeze, as "width height" of the core in um
# (doc/plan.rst, "Partition outline"); an empty size sizes the core from the
# cells at PORT_UTILIZATION percent.
PORT_UTILIZATION ?= 54
PORT_CORE_SIZE ?= 154.224 108

# Clock trees
# The tree builder trades skew for slack unless a bound is given.
PORT_CTS_ARGS ?= -max_skew 25
TOP_CTS_ARGS ?= -max_skew 25
