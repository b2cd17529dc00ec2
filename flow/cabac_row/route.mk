# GLOBAL ROUTE

# FINISHING
# The fakerams ship no layout, so they stay empty cells in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
