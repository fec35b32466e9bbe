# ROUTING AND FINISH
# The fakeram has no layout, so its cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram7_.*
