# Top settings of the 1.0 GHz grade
