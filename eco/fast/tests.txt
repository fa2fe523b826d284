# The bench takes twelve runs at most and the floor revision's list already holds twelve, so the grade's
# forwarded-bytes test runs at the end of +test=floor and the grade adds no run.
