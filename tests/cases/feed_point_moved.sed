# Moves the first VDD feed point off its strap, as a list left over from an older grid would have it.
0,/^  \["TopMetal1", /s/^  \["TopMetal1", \([0-9.]*\), \([0-9]*\)\./  ["TopMetal1", \1, 1\2./
