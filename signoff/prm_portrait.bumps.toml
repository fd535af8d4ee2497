# Bumps of the portrait derivative, which the grid stage and sign-off both read
# Each rail has a bump every 50 um in x and y, the VSS ones between the VDD ones. The chip's
# grid lands elsewhere on each channel of a row, and runs/signoff-12.rst gives the drop
# estimated at other offsets beside the figure for this map.

[power]
sources.VDD = [["M9", 6.0, 6.0], ["M9", 56.0, 6.0], ["M9", 106.0, 6.0], ["M9", 6.0, 56.0], ["M9", 56.0, 56.0], ["M9", 106.0, 56.0], ["M9", 6.0, 106.0], ["M9", 56.0, 106.0], ["M9", 106.0, 106.0], ["M9", 6.0, 156.0], ["M9", 56.0, 156.0], ["M9", 106.0, 156.0]]
sources.VSS = [["M9", 31.0, 31.0], ["M9", 81.0, 31.0], ["M9", 31.0, 81.0], ["M9", 81.0, 81.0], ["M9", 31.0, 131.0], ["M9", 81.0, 131.0], ["M9", 31.0, 181.0], ["M9", 81.0, 181.0]]
