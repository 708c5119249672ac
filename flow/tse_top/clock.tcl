# Top clock tree

error "the top's H-tree script is not written yet"
