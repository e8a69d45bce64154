# The latch never loads: the statement of its open phase is removed
s/^      enabled = ENA | SE;$/      ;/
