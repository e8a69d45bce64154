# Scan enable no longer opens the gate
s/^      enabled = ENA | SE;$/      enabled = ENA;/
