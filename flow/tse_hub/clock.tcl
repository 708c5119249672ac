# Hub clock tree

error "the hub's clock tree script is not written yet"
