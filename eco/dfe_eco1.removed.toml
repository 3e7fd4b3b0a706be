# written by flow/eco1.tcl (make eco) and copied here by make eco-removed, the released cells
# that the ECO removes
[frozen]
except = [
]
