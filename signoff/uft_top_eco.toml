# ----------------------------------------------------------------------------
# uft_top_eco.toml : sign-off of the top with the ECO's groups
# ----------------------------------------------------------------------------

include = "signoff/uft_top.limits.toml"
name    = "uft_top-eco"
design  = "designs/uft_top_eco.json"

# The top's layout is the base's. Its GDS is merged again with the ECO's
# group, and its timing reads the ECO's group views.
[files]
synth = "build/uft_top/synth.v"
def   = "build/uft_top_eco/6_final.def"
gds   = "build/uft_top_eco/6_final.gds"

# ---------------------------------------------------------------- ECO

# No [frozen] table: the ECO top's layout is the base top's DEF, copied by
# make, and the command refuses to compare a layout with itself. The ECO
# group's own configuration holds the ECO's frozen table and its targets.

# ---------------------------------------------------------------- power

# The chip's bumps, a 16 um pad every 40 um for each rail, are modelled by
# the points of that rail's M9 straps under each pad. 'make check-bumps'
# holds these to the routed top and must be run after a change of outline.
[power]
sources.VDD = [
  ["M9", 30.000, 7.245], ["M9", 30.000, 11.245], ["M9", 30.000, 15.245], ["M9", 30.000, 19.245],
  ["M9", 30.000, 47.245], ["M9", 30.000, 51.245], ["M9", 30.000, 55.245], ["M9", 30.000, 59.245],
  ["M9", 30.000, 87.245], ["M9", 30.000, 91.245], ["M9", 30.000, 95.245], ["M9", 30.000, 99.245],
  ["M9", 30.000, 127.245], ["M9", 30.000, 131.245], ["M9", 30.000, 135.245], ["M9", 30.000, 139.245],
  ["M9", 30.000, 167.245], ["M9", 30.000, 171.245], ["M9", 30.000, 175.245], ["M9", 30.000, 179.245],
  ["M9", 30.000, 207.245], ["M9", 30.000, 211.245], ["M9", 30.000, 215.245], ["M9", 30.000, 219.245],
  ["M9", 30.000, 247.245], ["M9", 30.000, 251.245], ["M9", 30.000, 255.245], ["M9", 30.000, 259.245],
  ["M9", 70.000, 7.245], ["M9", 70.000, 11.245], ["M9", 70.000, 15.245], ["M9", 70.000, 19.245],
  ["M9", 70.000, 47.245], ["M9", 70.000, 51.245], ["M9", 70.000, 55.245], ["M9", 70.000, 59.245],
  ["M9", 70.000, 87.245], ["M9", 70.000, 91.245], ["M9", 70.000, 95.245], ["M9", 70.000, 99.245],
  ["M9", 70.000, 127.245], ["M9", 70.000, 131.245], ["M9", 70.000, 135.245], ["M9", 70.000, 139.245],
  ["M9", 70.000, 167.245], ["M9", 70.000, 171.245], ["M9", 70.000, 175.245], ["M9", 70.000, 179.245],
  ["M9", 70.000, 207.245], ["M9", 70.000, 211.245], ["M9", 70.000, 215.245], ["M9", 70.000, 219.245],
  ["M9", 70.000, 247.245], ["M9", 70.000, 251.245], ["M9", 70.000, 255.245], ["M9", 70.000, 259.245],
  ["M9", 110.000, 7.245], ["M9", 110.000, 11.245], ["M9", 110.000, 15.245], ["M9", 110.000, 19.245],
  ["M9", 110.000, 47.245], ["M9", 110.000, 51.245], ["M9", 110.000, 55.245], ["M9", 110.000, 59.245],
  ["M9", 110.000, 87.245], ["M9", 110.000, 91.245], ["M9", 110.000, 95.245], ["M9", 110.000, 99.245],
  ["M9", 110.000, 127.245], ["M9", 110.000, 131.245], ["M9", 110.000, 135.245], ["M9", 110.000, 139.245],
  ["M9", 110.000, 167.245], ["M9", 110.000, 171.245], ["M9", 110.000, 175.245], ["M9", 110.000, 179.245],
  ["M9", 110.000, 207.245], ["M9", 110.000, 211.245], ["M9", 110.000, 215.245], ["M9", 110.000, 219.245],
  ["M9", 110.000, 247.245], ["M9", 110.000, 251.245], ["M9", 110.000, 255.245], ["M9", 110.000, 259.245],
  ["M9", 150.000, 7.245], ["M9", 150.000, 11.245], ["M9", 150.000, 15.245], ["M9", 150.000, 19.245],
  ["M9", 150.000, 47.245], ["M9", 150.000, 51.245], ["M9", 150.000, 55.245], ["M9", 150.000, 59.245],
  ["M9", 150.000, 87.245], ["M9", 150.000, 91.245], ["M9", 150.000, 95.245], ["M9", 150.000, 99.245],
  ["M9", 150.000, 127.245], ["M9", 150.000, 131.245], ["M9", 150.000, 135.245], ["M9", 150.000, 139.245],
  ["M9", 150.000, 167.245], ["M9", 150.000, 171.245], ["M9", 150.000, 175.245], ["M9", 150.000, 179.245],
  ["M9", 150.000, 207.245], ["M9", 150.000, 211.245], ["M9", 150.000, 215.245], ["M9", 150.000, 219.245],
  ["M9", 150.000, 247.245], ["M9", 150.000, 251.245], ["M9", 150.000, 255.245], ["M9", 150.000, 259.245],
  ["M9", 190.000, 7.245], ["M9", 190.000, 11.245], ["M9", 190.000, 15.245], ["M9", 190.000, 19.245],
  ["M9", 190.000, 47.245], ["M9", 190.000, 51.245], ["M9", 190.000, 55.245], ["M9", 190.000, 59.245],
  ["M9", 190.000, 87.245], ["M9", 190.000, 91.245], ["M9", 190.000, 95.245], ["M9", 190.000, 99.245],
  ["M9", 190.000, 127.245], ["M9", 190.000, 131.245], ["M9", 190.000, 135.245], ["M9", 190.000, 139.245],
  ["M9", 190.000, 167.245], ["M9", 190.000, 171.245], ["M9", 190.000, 175.245], ["M9", 190.000, 179.245],
  ["M9", 190.000, 207.245], ["M9", 190.000, 211.245], ["M9", 190.000, 215.245], ["M9", 190.000, 219.245],
  ["M9", 190.000, 247.245], ["M9", 190.000, 251.245], ["M9", 190.000, 255.245], ["M9", 190.000, 259.245],
  ["M9", 230.000, 7.245], ["M9", 230.000, 11.245], ["M9", 230.000, 15.245], ["M9", 230.000, 19.245],
  ["M9", 230.000, 47.245], ["M9", 230.000, 51.245], ["M9", 230.000, 55.245], ["M9", 230.000, 59.245],
  ["M9", 230.000, 87.245], ["M9", 230.000, 91.245], ["M9", 230.000, 95.245], ["M9", 230.000, 99.245],
  ["M9", 230.000, 127.245], ["M9", 230.000, 131.245], ["M9", 230.000, 135.245], ["M9", 230.000, 139.245],
  ["M9", 230.000, 167.245], ["M9", 230.000, 171.245], ["M9", 230.000, 175.245], ["M9", 230.000, 179.245],
  ["M9", 230.000, 207.245], ["M9", 230.000, 211.245], ["M9", 230.000, 215.245], ["M9", 230.000, 219.245],
  ["M9", 230.000, 247.245], ["M9", 230.000, 251.245], ["M9", 230.000, 255.245], ["M9", 230.000, 259.245],
  ["M9", 270.000, 7.245], ["M9", 270.000, 11.245], ["M9", 270.000, 15.245], ["M9", 270.000, 19.245],
  ["M9", 270.000, 47.245], ["M9", 270.000, 51.245], ["M9", 270.000, 55.245], ["M9", 270.000, 59.245],
  ["M9", 270.000, 87.245], ["M9", 270.000, 91.245], ["M9", 270.000, 95.245], ["M9", 270.000, 99.245],
  ["M9", 270.000, 127.245], ["M9", 270.000, 131.245], ["M9", 270.000, 135.245], ["M9", 270.000, 139.245],
  ["M9", 270.000, 167.245], ["M9", 270.000, 171.245], ["M9", 270.000, 175.245], ["M9", 270.000, 179.245],
  ["M9", 270.000, 207.245], ["M9", 270.000, 211.245], ["M9", 270.000, 215.245], ["M9", 270.000, 219.245],
  ["M9", 270.000, 247.245], ["M9", 270.000, 251.245], ["M9", 270.000, 255.245], ["M9", 270.000, 259.245],
  ["M9", 310.000, 7.245], ["M9", 310.000, 11.245], ["M9", 310.000, 15.245], ["M9", 310.000, 19.245],
  ["M9", 310.000, 47.245], ["M9", 310.000, 51.245], ["M9", 310.000, 55.245], ["M9", 310.000, 59.245],
  ["M9", 310.000, 87.245], ["M9", 310.000, 91.245], ["M9", 310.000, 95.245], ["M9", 310.000, 99.245],
  ["M9", 310.000, 127.245], ["M9", 310.000, 131.245], ["M9", 310.000, 135.245], ["M9", 310.000, 139.245],
  ["M9", 310.000, 167.245], ["M9", 310.000, 171.245], ["M9", 310.000, 175.245], ["M9", 310.000, 179.245],
  ["M9", 310.000, 207.245], ["M9", 310.000, 211.245], ["M9", 310.000, 215.245], ["M9", 310.000, 219.245],
  ["M9", 310.000, 247.245], ["M9", 310.000, 251.245], ["M9", 310.000, 255.245], ["M9", 310.000, 259.245],
  ["M9", 350.000, 7.245], ["M9", 350.000, 11.245], ["M9", 350.000, 15.245], ["M9", 350.000, 19.245],
  ["M9", 350.000, 47.245], ["M9", 350.000, 51.245], ["M9", 350.000, 55.245], ["M9", 350.000, 59.245],
  ["M9", 350.000, 87.245], ["M9", 350.000, 91.245], ["M9", 350.000, 95.245], ["M9", 350.000, 99.245],
  ["M9", 350.000, 127.245], ["M9", 350.000, 131.245], ["M9", 350.000, 135.245], ["M9", 350.000, 139.245],
  ["M9", 350.000, 167.245], ["M9", 350.000, 171.245], ["M9", 350.000, 175.245], ["M9", 350.000, 179.245],
  ["M9", 350.000, 207.245], ["M9", 350.000, 211.245], ["M9", 350.000, 215.245], ["M9", 350.000, 219.245],
  ["M9", 350.000, 247.245], ["M9", 350.000, 251.245], ["M9", 350.000, 255.245], ["M9", 350.000, 259.245],
  ["M9", 390.000, 7.245], ["M9", 390.000, 11.245], ["M9", 390.000, 15.245], ["M9", 390.000, 19.245],
  ["M9", 390.000, 47.245], ["M9", 390.000, 51.245], ["M9", 390.000, 55.245], ["M9", 390.000, 59.245],
  ["M9", 390.000, 87.245], ["M9", 390.000, 91.245], ["M9", 390.000, 95.245], ["M9", 390.000, 99.245],
  ["M9", 390.000, 127.245], ["M9", 390.000, 131.245], ["M9", 390.000, 135.245], ["M9", 390.000, 139.245],
  ["M9", 390.000, 167.245], ["M9", 390.000, 171.245], ["M9", 390.000, 175.245], ["M9", 390.000, 179.245],
  ["M9", 390.000, 207.245], ["M9", 390.000, 211.245], ["M9", 390.000, 215.245], ["M9", 390.000, 219.245],
  ["M9", 390.000, 247.245], ["M9", 390.000, 251.245], ["M9", 390.000, 255.245], ["M9", 390.000, 259.245],
  ["M9", 430.000, 7.245], ["M9", 430.000, 11.245], ["M9", 430.000, 15.245], ["M9", 430.000, 19.245],
  ["M9", 430.000, 47.245], ["M9", 430.000, 51.245], ["M9", 430.000, 55.245], ["M9", 430.000, 59.245],
  ["M9", 430.000, 87.245], ["M9", 430.000, 91.245], ["M9", 430.000, 95.245], ["M9", 430.000, 99.245],
  ["M9", 430.000, 127.245], ["M9", 430.000, 131.245], ["M9", 430.000, 135.245], ["M9", 430.000, 139.245],
  ["M9", 430.000, 167.245], ["M9", 430.000, 171.245], ["M9", 430.000, 175.245], ["M9", 430.000, 179.245],
  ["M9", 430.000, 207.245], ["M9", 430.000, 211.245], ["M9", 430.000, 215.245], ["M9", 430.000, 219.245],
  ["M9", 430.000, 247.245], ["M9", 430.000, 251.245], ["M9", 430.000, 255.245], ["M9", 430.000, 259.245],
  ["M9", 470.000, 7.245], ["M9", 470.000, 11.245], ["M9", 470.000, 15.245], ["M9", 470.000, 19.245],
  ["M9", 470.000, 47.245], ["M9", 470.000, 51.245], ["M9", 470.000, 55.245], ["M9", 470.000, 59.245],
  ["M9", 470.000, 87.245], ["M9", 470.000, 91.245], ["M9", 470.000, 95.245], ["M9", 470.000, 99.245],
  ["M9", 470.000, 127.245], ["M9", 470.000, 131.245], ["M9", 470.000, 135.245], ["M9", 470.000, 139.245],
  ["M9", 470.000, 167.245], ["M9", 470.000, 171.245], ["M9", 470.000, 175.245], ["M9", 470.000, 179.245],
  ["M9", 470.000, 207.245], ["M9", 470.000, 211.245], ["M9", 470.000, 215.245], ["M9", 470.000, 219.245],
  ["M9", 470.000, 247.245], ["M9", 470.000, 251.245], ["M9", 470.000, 255.245], ["M9", 470.000, 259.245],
  ["M9", 510.000, 7.245], ["M9", 510.000, 11.245], ["M9", 510.000, 15.245], ["M9", 510.000, 19.245],
  ["M9", 510.000, 47.245], ["M9", 510.000, 51.245], ["M9", 510.000, 55.245], ["M9", 510.000, 59.245],
  ["M9", 510.000, 87.245], ["M9", 510.000, 91.245], ["M9", 510.000, 95.245], ["M9", 510.000, 99.245],
  ["M9", 510.000, 127.245], ["M9", 510.000, 131.245], ["M9", 510.000, 135.245], ["M9", 510.000, 139.245],
  ["M9", 510.000, 167.245], ["M9", 510.000, 171.245], ["M9", 510.000, 175.245], ["M9", 510.000, 179.245],
  ["M9", 510.000, 207.245], ["M9", 510.000, 211.245], ["M9", 510.000, 215.245], ["M9", 510.000, 219.245],
  ["M9", 510.000, 247.245], ["M9", 510.000, 251.245], ["M9", 510.000, 255.245], ["M9", 510.000, 259.245],
  ["M9", 550.000, 7.245], ["M9", 550.000, 11.245], ["M9", 550.000, 15.245], ["M9", 550.000, 19.245],
  ["M9", 550.000, 47.245], ["M9", 550.000, 51.245], ["M9", 550.000, 55.245], ["M9", 550.000, 59.245],
  ["M9", 550.000, 87.245], ["M9", 550.000, 91.245], ["M9", 550.000, 95.245], ["M9", 550.000, 99.245],
  ["M9", 550.000, 127.245], ["M9", 550.000, 131.245], ["M9", 550.000, 135.245], ["M9", 550.000, 139.245],
  ["M9", 550.000, 167.245], ["M9", 550.000, 171.245], ["M9", 550.000, 175.245], ["M9", 550.000, 179.245],
  ["M9", 550.000, 207.245], ["M9", 550.000, 211.245], ["M9", 550.000, 215.245], ["M9", 550.000, 219.245],
  ["M9", 550.000, 247.245], ["M9", 550.000, 251.245], ["M9", 550.000, 255.245], ["M9", 550.000, 259.245],
  ["M9", 590.000, 7.245], ["M9", 590.000, 11.245], ["M9", 590.000, 15.245], ["M9", 590.000, 19.245],
  ["M9", 590.000, 47.245], ["M9", 590.000, 51.245], ["M9", 590.000, 55.245], ["M9", 590.000, 59.245],
  ["M9", 590.000, 87.245], ["M9", 590.000, 91.245], ["M9", 590.000, 95.245], ["M9", 590.000, 99.245],
  ["M9", 590.000, 127.245], ["M9", 590.000, 131.245], ["M9", 590.000, 135.245], ["M9", 590.000, 139.245],
  ["M9", 590.000, 167.245], ["M9", 590.000, 171.245], ["M9", 590.000, 175.245], ["M9", 590.000, 179.245],
  ["M9", 590.000, 207.245], ["M9", 590.000, 211.245], ["M9", 590.000, 215.245], ["M9", 590.000, 219.245],
  ["M9", 590.000, 247.245], ["M9", 590.000, 251.245], ["M9", 590.000, 255.245], ["M9", 590.000, 259.245],
  ["M9", 630.000, 7.245], ["M9", 630.000, 11.245], ["M9", 630.000, 15.245], ["M9", 630.000, 19.245],
  ["M9", 630.000, 47.245], ["M9", 630.000, 51.245], ["M9", 630.000, 55.245], ["M9", 630.000, 59.245],
  ["M9", 630.000, 87.245], ["M9", 630.000, 91.245], ["M9", 630.000, 95.245], ["M9", 630.000, 99.245],
  ["M9", 630.000, 127.245], ["M9", 630.000, 131.245], ["M9", 630.000, 135.245], ["M9", 630.000, 139.245],
  ["M9", 630.000, 167.245], ["M9", 630.000, 171.245], ["M9", 630.000, 175.245], ["M9", 630.000, 179.245],
  ["M9", 630.000, 207.245], ["M9", 630.000, 211.245], ["M9", 630.000, 215.245], ["M9", 630.000, 219.245],
  ["M9", 630.000, 247.245], ["M9", 630.000, 251.245], ["M9", 630.000, 255.245], ["M9", 630.000, 259.245],
  ["M9", 670.000, 7.245], ["M9", 670.000, 11.245], ["M9", 670.000, 15.245], ["M9", 670.000, 19.245],
  ["M9", 670.000, 47.245], ["M9", 670.000, 51.245], ["M9", 670.000, 55.245], ["M9", 670.000, 59.245],
  ["M9", 670.000, 87.245], ["M9", 670.000, 91.245], ["M9", 670.000, 95.245], ["M9", 670.000, 99.245],
  ["M9", 670.000, 127.245], ["M9", 670.000, 131.245], ["M9", 670.000, 135.245], ["M9", 670.000, 139.245],
  ["M9", 670.000, 167.245], ["M9", 670.000, 171.245], ["M9", 670.000, 175.245], ["M9", 670.000, 179.245],
  ["M9", 670.000, 207.245], ["M9", 670.000, 211.245], ["M9", 670.000, 215.245], ["M9", 670.000, 219.245],
  ["M9", 670.000, 247.245], ["M9", 670.000, 251.245], ["M9", 670.000, 255.245], ["M9", 670.000, 259.245],
]
sources.VSS = [
  ["M9", 10.000, 7.245], ["M9", 10.000, 11.245], ["M9", 10.000, 15.245], ["M9", 10.000, 19.245],
  ["M9", 10.000, 47.245], ["M9", 10.000, 51.245], ["M9", 10.000, 55.245], ["M9", 10.000, 59.245],
  ["M9", 10.000, 87.245], ["M9", 10.000, 91.245], ["M9", 10.000, 95.245], ["M9", 10.000, 99.245],
  ["M9", 10.000, 127.245], ["M9", 10.000, 131.245], ["M9", 10.000, 135.245], ["M9", 10.000, 139.245],
  ["M9", 10.000, 167.245], ["M9", 10.000, 171.245], ["M9", 10.000, 175.245], ["M9", 10.000, 179.245],
  ["M9", 10.000, 207.245], ["M9", 10.000, 211.245], ["M9", 10.000, 215.245], ["M9", 10.000, 219.245],
  ["M9", 10.000, 247.245], ["M9", 10.000, 251.245], ["M9", 10.000, 255.245], ["M9", 10.000, 259.245],
  ["M9", 50.000, 7.245], ["M9", 50.000, 11.245], ["M9", 50.000, 15.245], ["M9", 50.000, 19.245],
  ["M9", 50.000, 47.245], ["M9", 50.000, 51.245], ["M9", 50.000, 55.245], ["M9", 50.000, 59.245],
  ["M9", 50.000, 87.245], ["M9", 50.000, 91.245], ["M9", 50.000, 95.245], ["M9", 50.000, 99.245],
  ["M9", 50.000, 127.245], ["M9", 50.000, 131.245], ["M9", 50.000, 135.245], ["M9", 50.000, 139.245],
  ["M9", 50.000, 167.245], ["M9", 50.000, 171.245], ["M9", 50.000, 175.245], ["M9", 50.000, 179.245],
  ["M9", 50.000, 207.245], ["M9", 50.000, 211.245], ["M9", 50.000, 215.245], ["M9", 50.000, 219.245],
  ["M9", 50.000, 247.245], ["M9", 50.000, 251.245], ["M9", 50.000, 255.245], ["M9", 50.000, 259.245],
  ["M9", 90.000, 7.245], ["M9", 90.000, 11.245], ["M9", 90.000, 15.245], ["M9", 90.000, 19.245],
  ["M9", 90.000, 47.245], ["M9", 90.000, 51.245], ["M9", 90.000, 55.245], ["M9", 90.000, 59.245],
  ["M9", 90.000, 87.245], ["M9", 90.000, 91.245], ["M9", 90.000, 95.245], ["M9", 90.000, 99.245],
  ["M9", 90.000, 127.245], ["M9", 90.000, 131.245], ["M9", 90.000, 135.245], ["M9", 90.000, 139.245],
  ["M9", 90.000, 167.245], ["M9", 90.000, 171.245], ["M9", 90.000, 175.245], ["M9", 90.000, 179.245],
  ["M9", 90.000, 207.245], ["M9", 90.000, 211.245], ["M9", 90.000, 215.245], ["M9", 90.000, 219.245],
  ["M9", 90.000, 247.245], ["M9", 90.000, 251.245], ["M9", 90.000, 255.245], ["M9", 90.000, 259.245],
  ["M9", 130.000, 7.245], ["M9", 130.000, 11.245], ["M9", 130.000, 15.245], ["M9", 130.000, 19.245],
  ["M9", 130.000, 47.245], ["M9", 130.000, 51.245], ["M9", 130.000, 55.245], ["M9", 130.000, 59.245],
  ["M9", 130.000, 87.245], ["M9", 130.000, 91.245], ["M9", 130.000, 95.245], ["M9", 130.000, 99.245],
  ["M9", 130.000, 127.245], ["M9", 130.000, 131.245], ["M9", 130.000, 135.245], ["M9", 130.000, 139.245],
  ["M9", 130.000, 167.245], ["M9", 130.000, 171.245], ["M9", 130.000, 175.245], ["M9", 130.000, 179.245],
  ["M9", 130.000, 207.245], ["M9", 130.000, 211.245], ["M9", 130.000, 215.245], ["M9", 130.000, 219.245],
  ["M9", 130.000, 247.245], ["M9", 130.000, 251.245], ["M9", 130.000, 255.245], ["M9", 130.000, 259.245],
  ["M9", 170.000, 7.245], ["M9", 170.000, 11.245], ["M9", 170.000, 15.245], ["M9", 170.000, 19.245],
  ["M9", 170.000, 47.245], ["M9", 170.000, 51.245], ["M9", 170.000, 55.245], ["M9", 170.000, 59.245],
  ["M9", 170.000, 87.245], ["M9", 170.000, 91.245], ["M9", 170.000, 95.245], ["M9", 170.000, 99.245],
  ["M9", 170.000, 127.245], ["M9", 170.000, 131.245], ["M9", 170.000, 135.245], ["M9", 170.000, 139.245],
  ["M9", 170.000, 167.245], ["M9", 170.000, 171.245], ["M9", 170.000, 175.245], ["M9", 170.000, 179.245],
  ["M9", 170.000, 207.245], ["M9", 170.000, 211.245], ["M9", 170.000, 215.245], ["M9", 170.000, 219.245],
  ["M9", 170.000, 247.245], ["M9", 170.000, 251.245], ["M9", 170.000, 255.245], ["M9", 170.000, 259.245],
  ["M9", 210.000, 7.245], ["M9", 210.000, 11.245], ["M9", 210.000, 15.245], ["M9", 210.000, 19.245],
  ["M9", 210.000, 47.245], ["M9", 210.000, 51.245], ["M9", 210.000, 55.245], ["M9", 210.000, 59.245],
  ["M9", 210.000, 87.245], ["M9", 210.000, 91.245], ["M9", 210.000, 95.245], ["M9", 210.000, 99.245],
  ["M9", 210.000, 127.245], ["M9", 210.000, 131.245], ["M9", 210.000, 135.245], ["M9", 210.000, 139.245],
  ["M9", 210.000, 167.245], ["M9", 210.000, 171.245], ["M9", 210.000, 175.245], ["M9", 210.000, 179.245],
  ["M9", 210.000, 207.245], ["M9", 210.000, 211.245], ["M9", 210.000, 215.245], ["M9", 210.000, 219.245],
  ["M9", 210.000, 247.245], ["M9", 210.000, 251.245], ["M9", 210.000, 255.245], ["M9", 210.000, 259.245],
  ["M9", 250.000, 7.245], ["M9", 250.000, 11.245], ["M9", 250.000, 15.245], ["M9", 250.000, 19.245],
  ["M9", 250.000, 47.245], ["M9", 250.000, 51.245], ["M9", 250.000, 55.245], ["M9", 250.000, 59.245],
  ["M9", 250.000, 87.245], ["M9", 250.000, 91.245], ["M9", 250.000, 95.245], ["M9", 250.000, 99.245],
  ["M9", 250.000, 127.245], ["M9", 250.000, 131.245], ["M9", 250.000, 135.245], ["M9", 250.000, 139.245],
  ["M9", 250.000, 167.245], ["M9", 250.000, 171.245], ["M9", 250.000, 175.245], ["M9", 250.000, 179.245],
  ["M9", 250.000, 207.245], ["M9", 250.000, 211.245], ["M9", 250.000, 215.245], ["M9", 250.000, 219.245],
  ["M9", 250.000, 247.245], ["M9", 250.000, 251.245], ["M9", 250.000, 255.245], ["M9", 250.000, 259.245],
  ["M9", 290.000, 7.245], ["M9", 290.000, 11.245], ["M9", 290.000, 15.245], ["M9", 290.000, 19.245],
  ["M9", 290.000, 47.245], ["M9", 290.000, 51.245], ["M9", 290.000, 55.245], ["M9", 290.000, 59.245],
  ["M9", 290.000, 87.245], ["M9", 290.000, 91.245], ["M9", 290.000, 95.245], ["M9", 290.000, 99.245],
  ["M9", 290.000, 127.245], ["M9", 290.000, 131.245], ["M9", 290.000, 135.245], ["M9", 290.000, 139.245],
  ["M9", 290.000, 167.245], ["M9", 290.000, 171.245], ["M9", 290.000, 175.245], ["M9", 290.000, 179.245],
  ["M9", 290.000, 207.245], ["M9", 290.000, 211.245], ["M9", 290.000, 215.245], ["M9", 290.000, 219.245],
  ["M9", 290.000, 247.245], ["M9", 290.000, 251.245], ["M9", 290.000, 255.245], ["M9", 290.000, 259.245],
  ["M9", 330.000, 7.245], ["M9", 330.000, 11.245], ["M9", 330.000, 15.245], ["M9", 330.000, 19.245],
  ["M9", 330.000, 47.245], ["M9", 330.000, 51.245], ["M9", 330.000, 55.245], ["M9", 330.000, 59.245],
  ["M9", 330.000, 87.245], ["M9", 330.000, 91.245], ["M9", 330.000, 95.245], ["M9", 330.000, 99.245],
  ["M9", 330.000, 127.245], ["M9", 330.000, 131.245], ["M9", 330.000, 135.245], ["M9", 330.000, 139.245],
  ["M9", 330.000, 167.245], ["M9", 330.000, 171.245], ["M9", 330.000, 175.245], ["M9", 330.000, 179.245],
  ["M9", 330.000, 207.245], ["M9", 330.000, 211.245], ["M9", 330.000, 215.245], ["M9", 330.000, 219.245],
  ["M9", 330.000, 247.245], ["M9", 330.000, 251.245], ["M9", 330.000, 255.245], ["M9", 330.000, 259.245],
  ["M9", 370.000, 7.245], ["M9", 370.000, 11.245], ["M9", 370.000, 15.245], ["M9", 370.000, 19.245],
  ["M9", 370.000, 47.245], ["M9", 370.000, 51.245], ["M9", 370.000, 55.245], ["M9", 370.000, 59.245],
  ["M9", 370.000, 87.245], ["M9", 370.000, 91.245], ["M9", 370.000, 95.245], ["M9", 370.000, 99.245],
  ["M9", 370.000, 127.245], ["M9", 370.000, 131.245], ["M9", 370.000, 135.245], ["M9", 370.000, 139.245],
  ["M9", 370.000, 167.245], ["M9", 370.000, 171.245], ["M9", 370.000, 175.245], ["M9", 370.000, 179.245],
  ["M9", 370.000, 207.245], ["M9", 370.000, 211.245], ["M9", 370.000, 215.245], ["M9", 370.000, 219.245],
  ["M9", 370.000, 247.245], ["M9", 370.000, 251.245], ["M9", 370.000, 255.245], ["M9", 370.000, 259.245],
  ["M9", 410.000, 7.245], ["M9", 410.000, 11.245], ["M9", 410.000, 15.245], ["M9", 410.000, 19.245],
  ["M9", 410.000, 47.245], ["M9", 410.000, 51.245], ["M9", 410.000, 55.245], ["M9", 410.000, 59.245],
  ["M9", 410.000, 87.245], ["M9", 410.000, 91.245], ["M9", 410.000, 95.245], ["M9", 410.000, 99.245],
  ["M9", 410.000, 127.245], ["M9", 410.000, 131.245], ["M9", 410.000, 135.245], ["M9", 410.000, 139.245],
  ["M9", 410.000, 167.245], ["M9", 410.000, 171.245], ["M9", 410.000, 175.245], ["M9", 410.000, 179.245],
  ["M9", 410.000, 207.245], ["M9", 410.000, 211.245], ["M9", 410.000, 215.245], ["M9", 410.000, 219.245],
  ["M9", 410.000, 247.245], ["M9", 410.000, 251.245], ["M9", 410.000, 255.245], ["M9", 410.000, 259.245],
  ["M9", 450.000, 7.245], ["M9", 450.000, 11.245], ["M9", 450.000, 15.245], ["M9", 450.000, 19.245],
  ["M9", 450.000, 47.245], ["M9", 450.000, 51.245], ["M9", 450.000, 55.245], ["M9", 450.000, 59.245],
  ["M9", 450.000, 87.245], ["M9", 450.000, 91.245], ["M9", 450.000, 95.245], ["M9", 450.000, 99.245],
  ["M9", 450.000, 127.245], ["M9", 450.000, 131.245], ["M9", 450.000, 135.245], ["M9", 450.000, 139.245],
  ["M9", 450.000, 167.245], ["M9", 450.000, 171.245], ["M9", 450.000, 175.245], ["M9", 450.000, 179.245],
  ["M9", 450.000, 207.245], ["M9", 450.000, 211.245], ["M9", 450.000, 215.245], ["M9", 450.000, 219.245],
  ["M9", 450.000, 247.245], ["M9", 450.000, 251.245], ["M9", 450.000, 255.245], ["M9", 450.000, 259.245],
  ["M9", 490.000, 7.245], ["M9", 490.000, 11.245], ["M9", 490.000, 15.245], ["M9", 490.000, 19.245],
  ["M9", 490.000, 47.245], ["M9", 490.000, 51.245], ["M9", 490.000, 55.245], ["M9", 490.000, 59.245],
  ["M9", 490.000, 87.245], ["M9", 490.000, 91.245], ["M9", 490.000, 95.245], ["M9", 490.000, 99.245],
  ["M9", 490.000, 127.245], ["M9", 490.000, 131.245], ["M9", 490.000, 135.245], ["M9", 490.000, 139.245],
  ["M9", 490.000, 167.245], ["M9", 490.000, 171.245], ["M9", 490.000, 175.245], ["M9", 490.000, 179.245],
  ["M9", 490.000, 207.245], ["M9", 490.000, 211.245], ["M9", 490.000, 215.245], ["M9", 490.000, 219.245],
  ["M9", 490.000, 247.245], ["M9", 490.000, 251.245], ["M9", 490.000, 255.245], ["M9", 490.000, 259.245],
  ["M9", 530.000, 7.245], ["M9", 530.000, 11.245], ["M9", 530.000, 15.245], ["M9", 530.000, 19.245],
  ["M9", 530.000, 47.245], ["M9", 530.000, 51.245], ["M9", 530.000, 55.245], ["M9", 530.000, 59.245],
  ["M9", 530.000, 87.245], ["M9", 530.000, 91.245], ["M9", 530.000, 95.245], ["M9", 530.000, 99.245],
  ["M9", 530.000, 127.245], ["M9", 530.000, 131.245], ["M9", 530.000, 135.245], ["M9", 530.000, 139.245],
  ["M9", 530.000, 167.245], ["M9", 530.000, 171.245], ["M9", 530.000, 175.245], ["M9", 530.000, 179.245],
  ["M9", 530.000, 207.245], ["M9", 530.000, 211.245], ["M9", 530.000, 215.245], ["M9", 530.000, 219.245],
  ["M9", 530.000, 247.245], ["M9", 530.000, 251.245], ["M9", 530.000, 255.245], ["M9", 530.000, 259.245],
  ["M9", 570.000, 7.245], ["M9", 570.000, 11.245], ["M9", 570.000, 15.245], ["M9", 570.000, 19.245],
  ["M9", 570.000, 47.245], ["M9", 570.000, 51.245], ["M9", 570.000, 55.245], ["M9", 570.000, 59.245],
  ["M9", 570.000, 87.245], ["M9", 570.000, 91.245], ["M9", 570.000, 95.245], ["M9", 570.000, 99.245],
  ["M9", 570.000, 127.245], ["M9", 570.000, 131.245], ["M9", 570.000, 135.245], ["M9", 570.000, 139.245],
  ["M9", 570.000, 167.245], ["M9", 570.000, 171.245], ["M9", 570.000, 175.245], ["M9", 570.000, 179.245],
  ["M9", 570.000, 207.245], ["M9", 570.000, 211.245], ["M9", 570.000, 215.245], ["M9", 570.000, 219.245],
  ["M9", 570.000, 247.245], ["M9", 570.000, 251.245], ["M9", 570.000, 255.245], ["M9", 570.000, 259.245],
  ["M9", 610.000, 7.245], ["M9", 610.000, 11.245], ["M9", 610.000, 15.245], ["M9", 610.000, 19.245],
  ["M9", 610.000, 47.245], ["M9", 610.000, 51.245], ["M9", 610.000, 55.245], ["M9", 610.000, 59.245],
  ["M9", 610.000, 87.245], ["M9", 610.000, 91.245], ["M9", 610.000, 95.245], ["M9", 610.000, 99.245],
  ["M9", 610.000, 127.245], ["M9", 610.000, 131.245], ["M9", 610.000, 135.245], ["M9", 610.000, 139.245],
  ["M9", 610.000, 167.245], ["M9", 610.000, 171.245], ["M9", 610.000, 175.245], ["M9", 610.000, 179.245],
  ["M9", 610.000, 207.245], ["M9", 610.000, 211.245], ["M9", 610.000, 215.245], ["M9", 610.000, 219.245],
  ["M9", 610.000, 247.245], ["M9", 610.000, 251.245], ["M9", 610.000, 255.245], ["M9", 610.000, 259.245],
  ["M9", 650.000, 7.245], ["M9", 650.000, 11.245], ["M9", 650.000, 15.245], ["M9", 650.000, 19.245],
  ["M9", 650.000, 47.245], ["M9", 650.000, 51.245], ["M9", 650.000, 55.245], ["M9", 650.000, 59.245],
  ["M9", 650.000, 87.245], ["M9", 650.000, 91.245], ["M9", 650.000, 95.245], ["M9", 650.000, 99.245],
  ["M9", 650.000, 127.245], ["M9", 650.000, 131.245], ["M9", 650.000, 135.245], ["M9", 650.000, 139.245],
  ["M9", 650.000, 167.245], ["M9", 650.000, 171.245], ["M9", 650.000, 175.245], ["M9", 650.000, 179.245],
  ["M9", 650.000, 207.245], ["M9", 650.000, 211.245], ["M9", 650.000, 215.245], ["M9", 650.000, 219.245],
  ["M9", 650.000, 247.245], ["M9", 650.000, 251.245], ["M9", 650.000, 255.245], ["M9", 650.000, 259.245],
  ["M9", 690.000, 7.245], ["M9", 690.000, 11.245], ["M9", 690.000, 15.245], ["M9", 690.000, 19.245],
  ["M9", 690.000, 47.245], ["M9", 690.000, 51.245], ["M9", 690.000, 55.245], ["M9", 690.000, 59.245],
  ["M9", 690.000, 87.245], ["M9", 690.000, 91.245], ["M9", 690.000, 95.245], ["M9", 690.000, 99.245],
  ["M9", 690.000, 127.245], ["M9", 690.000, 131.245], ["M9", 690.000, 135.245], ["M9", 690.000, 139.245],
  ["M9", 690.000, 167.245], ["M9", 690.000, 171.245], ["M9", 690.000, 175.245], ["M9", 690.000, 179.245],
  ["M9", 690.000, 207.245], ["M9", 690.000, 211.245], ["M9", 690.000, 215.245], ["M9", 690.000, 219.245],
  ["M9", 690.000, 247.245], ["M9", 690.000, 251.245], ["M9", 690.000, 255.245], ["M9", 690.000, 259.245],
]

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/uft_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/uft_top_shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# The bank group is hardened once and placed four times.
[[macro]]
name = "uft_group"
lef  = "build/uft_group_eco/uft_group.lef"
gds  = "build/uft_group_eco/6_final.gds"

[macro.lib]
slow    = "build/uft_group_eco/uft_group_SS.lib"
typical = "build/uft_group_eco/uft_group_TT.lib"
fast    = "build/uft_group_eco/uft_group_FF.lib"

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location during placement"

# ---------------------------------------------------------------- crossings

# Test mode hands rst_n straight to the logic, so this entry holds in func only.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request_toggle", "u_command.acknowledge_toggle", "u_command.ecc_alarm",
          "u_command.init_done", "u_reset_sync.stage2"]
reason = "handshake toggles and status levels, each through its own two-stage u_sync instance"

[[crossing]]
scheme = "synchroniser"
from   = ["fabric_rst_n"]
to     = ["u_command.u_sync_fabric_reset.stage1"]
reason = "the fabric reset, registered on hclk, is synchronized into clk to reset the core end of the command handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.held_command", "u_ahb.held_address", "u_ahb.g_write_data[*].data_word"]
to     = ["u_command.opcode", "u_command.double_entry", "u_command.address", "u_command.write_data"]
reason = "the held command words stay still until the synchronized request toggle loads them"

[[crossing]]
scheme = "qualified"
from   = ["u_command.read_data", "u_command.status_corrected", "u_command.status_error",
          "u_command.status_uncorrectable", "u_command.status_refused"]
to     = ["u_ahb.ahb_hrdata"]
reason = "read data and status stay still from before the acknowledge toggle until the next command"

# [power] sources for the chip's bumps are added with the top's M8 and M9 mesh.

# ---------------------------------------------------------------- structure

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave answers every transfer alike, so burst type, protection and SEQ against NONSEQ carry nothing that it uses"

[[allow]]
what   = "unread_input"
names  = ["lrn_data[76]", "lrn_data[77]", "lrn_data[78]", "lrn_data[79]",
          "lrn_data[80]", "lrn_data[81]", "lrn_data[82]", "lrn_data[83]",
          "lrn_data[84]", "lrn_data[85]", "lrn_data[86]", "lrn_data[87]",
          "lrn_data[88]", "lrn_data[89]", "lrn_data[90]", "lrn_data[91]",
          "lrn_data[92]", "lrn_data[93]", "lrn_data[94]", "lrn_data[95]"]
reason = "learn bits 95:76 are reserved and ignored (Twiner-UFT interface, section 2.4)"
