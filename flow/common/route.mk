# Global and detailed routing, fill and the final database

# The fake SRAMs have no layout.
export GDS_ALLOW_EMPTY = fake.*
