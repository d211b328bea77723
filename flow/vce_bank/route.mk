# Routing
# The tag and data SRAMs have no layout of their own.
export GDS_ALLOW_EMPTY = fakeregfile.*
