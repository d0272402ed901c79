# The SS view under the FF view's library name: a fast view with the slow corner's arcs
s/^library (\(.*\)_SS)/library (\1_FF)/
