# The bench holds twelve runs at most and the floor revision's list already has twelve, so +test=floor
# also runs the saturated flag's test and this revision adds no run.
