# Top settings of the 1.0 GHz grade's low-power revision

# Clock tree
# The stations' clock gates hang on their own station tap, as the register
# block's gates hang on its tap.
