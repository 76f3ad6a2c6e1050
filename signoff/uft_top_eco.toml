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
  ["M9", 30.000, 16.310], ["M9", 30.000, 20.310], ["M9", 30.000, 24.310], ["M9", 30.000, 28.310],
  ["M9", 30.000, 56.310], ["M9", 30.000, 60.310], ["M9", 30.000, 64.310], ["M9", 30.000, 68.310],
  ["M9", 30.000, 96.310], ["M9", 30.000, 100.310], ["M9", 30.000, 104.310], ["M9", 30.000, 108.310],
  ["M9", 30.000, 136.310], ["M9", 30.000, 140.310], ["M9", 30.000, 144.310], ["M9", 30.000, 148.310],
  ["M9", 30.000, 176.310], ["M9", 30.000, 180.310], ["M9", 30.000, 184.310], ["M9", 30.000, 188.310],
  ["M9", 30.000, 216.310], ["M9", 30.000, 220.310], ["M9", 30.000, 224.310], ["M9", 30.000, 228.310],
  ["M9", 70.000, 16.310], ["M9", 70.000, 20.310], ["M9", 70.000, 24.310], ["M9", 70.000, 28.310],
  ["M9", 70.000, 56.310], ["M9", 70.000, 60.310], ["M9", 70.000, 64.310], ["M9", 70.000, 68.310],
  ["M9", 70.000, 96.310], ["M9", 70.000, 100.310], ["M9", 70.000, 104.310], ["M9", 70.000, 108.310],
  ["M9", 70.000, 136.310], ["M9", 70.000, 140.310], ["M9", 70.000, 144.310], ["M9", 70.000, 148.310],
  ["M9", 70.000, 176.310], ["M9", 70.000, 180.310], ["M9", 70.000, 184.310], ["M9", 70.000, 188.310],
  ["M9", 70.000, 216.310], ["M9", 70.000, 220.310], ["M9", 70.000, 224.310], ["M9", 70.000, 228.310],
  ["M9", 110.000, 16.310], ["M9", 110.000, 20.310], ["M9", 110.000, 24.310], ["M9", 110.000, 28.310],
  ["M9", 110.000, 56.310], ["M9", 110.000, 60.310], ["M9", 110.000, 64.310], ["M9", 110.000, 68.310],
  ["M9", 110.000, 96.310], ["M9", 110.000, 100.310], ["M9", 110.000, 104.310], ["M9", 110.000, 108.310],
  ["M9", 110.000, 136.310], ["M9", 110.000, 140.310], ["M9", 110.000, 144.310], ["M9", 110.000, 148.310],
  ["M9", 110.000, 176.310], ["M9", 110.000, 180.310], ["M9", 110.000, 184.310], ["M9", 110.000, 188.310],
  ["M9", 110.000, 216.310], ["M9", 110.000, 220.310], ["M9", 110.000, 224.310], ["M9", 110.000, 228.310],
  ["M9", 150.000, 16.310], ["M9", 150.000, 20.310], ["M9", 150.000, 24.310], ["M9", 150.000, 28.310],
  ["M9", 150.000, 56.310], ["M9", 150.000, 60.310], ["M9", 150.000, 64.310], ["M9", 150.000, 68.310],
  ["M9", 150.000, 96.310], ["M9", 150.000, 100.310], ["M9", 150.000, 104.310], ["M9", 150.000, 108.310],
  ["M9", 150.000, 136.310], ["M9", 150.000, 140.310], ["M9", 150.000, 144.310], ["M9", 150.000, 148.310],
  ["M9", 150.000, 176.310], ["M9", 150.000, 180.310], ["M9", 150.000, 184.310], ["M9", 150.000, 188.310],
  ["M9", 150.000, 216.310], ["M9", 150.000, 220.310], ["M9", 150.000, 224.310], ["M9", 150.000, 228.310],
  ["M9", 190.000, 16.310], ["M9", 190.000, 20.310], ["M9", 190.000, 24.310], ["M9", 190.000, 28.310],
  ["M9", 190.000, 56.310], ["M9", 190.000, 60.310], ["M9", 190.000, 64.310], ["M9", 190.000, 68.310],
  ["M9", 190.000, 96.310], ["M9", 190.000, 100.310], ["M9", 190.000, 104.310], ["M9", 190.000, 108.310],
  ["M9", 190.000, 136.310], ["M9", 190.000, 140.310], ["M9", 190.000, 144.310], ["M9", 190.000, 148.310],
  ["M9", 190.000, 176.310], ["M9", 190.000, 180.310], ["M9", 190.000, 184.310], ["M9", 190.000, 188.310],
  ["M9", 190.000, 216.310], ["M9", 190.000, 220.310], ["M9", 190.000, 224.310], ["M9", 190.000, 228.310],
  ["M9", 230.000, 16.310], ["M9", 230.000, 20.310], ["M9", 230.000, 24.310], ["M9", 230.000, 28.310],
  ["M9", 230.000, 56.310], ["M9", 230.000, 60.310], ["M9", 230.000, 64.310], ["M9", 230.000, 68.310],
  ["M9", 230.000, 96.310], ["M9", 230.000, 100.310], ["M9", 230.000, 104.310], ["M9", 230.000, 108.310],
  ["M9", 230.000, 136.310], ["M9", 230.000, 140.310], ["M9", 230.000, 144.310], ["M9", 230.000, 148.310],
  ["M9", 230.000, 176.310], ["M9", 230.000, 180.310], ["M9", 230.000, 184.310], ["M9", 230.000, 188.310],
  ["M9", 230.000, 216.310], ["M9", 230.000, 220.310], ["M9", 230.000, 224.310], ["M9", 230.000, 228.310],
  ["M9", 270.000, 16.310], ["M9", 270.000, 20.310], ["M9", 270.000, 24.310], ["M9", 270.000, 28.310],
  ["M9", 270.000, 56.310], ["M9", 270.000, 60.310], ["M9", 270.000, 64.310], ["M9", 270.000, 68.310],
  ["M9", 270.000, 96.310], ["M9", 270.000, 100.310], ["M9", 270.000, 104.310], ["M9", 270.000, 108.310],
  ["M9", 270.000, 136.310], ["M9", 270.000, 140.310], ["M9", 270.000, 144.310], ["M9", 270.000, 148.310],
  ["M9", 270.000, 176.310], ["M9", 270.000, 180.310], ["M9", 270.000, 184.310], ["M9", 270.000, 188.310],
  ["M9", 270.000, 216.310], ["M9", 270.000, 220.310], ["M9", 270.000, 224.310], ["M9", 270.000, 228.310],
  ["M9", 310.000, 16.310], ["M9", 310.000, 20.310], ["M9", 310.000, 24.310], ["M9", 310.000, 28.310],
  ["M9", 310.000, 56.310], ["M9", 310.000, 60.310], ["M9", 310.000, 64.310], ["M9", 310.000, 68.310],
  ["M9", 310.000, 96.310], ["M9", 310.000, 100.310], ["M9", 310.000, 104.310], ["M9", 310.000, 108.310],
  ["M9", 310.000, 136.310], ["M9", 310.000, 140.310], ["M9", 310.000, 144.310], ["M9", 310.000, 148.310],
  ["M9", 310.000, 176.310], ["M9", 310.000, 180.310], ["M9", 310.000, 184.310], ["M9", 310.000, 188.310],
  ["M9", 310.000, 216.310], ["M9", 310.000, 220.310], ["M9", 310.000, 224.310], ["M9", 310.000, 228.310],
  ["M9", 350.000, 16.310], ["M9", 350.000, 20.310], ["M9", 350.000, 24.310], ["M9", 350.000, 28.310],
  ["M9", 350.000, 56.310], ["M9", 350.000, 60.310], ["M9", 350.000, 64.310], ["M9", 350.000, 68.310],
  ["M9", 350.000, 96.310], ["M9", 350.000, 100.310], ["M9", 350.000, 104.310], ["M9", 350.000, 108.310],
  ["M9", 350.000, 136.310], ["M9", 350.000, 140.310], ["M9", 350.000, 144.310], ["M9", 350.000, 148.310],
  ["M9", 350.000, 176.310], ["M9", 350.000, 180.310], ["M9", 350.000, 184.310], ["M9", 350.000, 188.310],
  ["M9", 350.000, 216.310], ["M9", 350.000, 220.310], ["M9", 350.000, 224.310], ["M9", 350.000, 228.310],
  ["M9", 390.000, 16.310], ["M9", 390.000, 20.310], ["M9", 390.000, 24.310], ["M9", 390.000, 28.310],
  ["M9", 390.000, 56.310], ["M9", 390.000, 60.310], ["M9", 390.000, 64.310], ["M9", 390.000, 68.310],
  ["M9", 390.000, 96.310], ["M9", 390.000, 100.310], ["M9", 390.000, 104.310], ["M9", 390.000, 108.310],
  ["M9", 390.000, 136.310], ["M9", 390.000, 140.310], ["M9", 390.000, 144.310], ["M9", 390.000, 148.310],
  ["M9", 390.000, 176.310], ["M9", 390.000, 180.310], ["M9", 390.000, 184.310], ["M9", 390.000, 188.310],
  ["M9", 390.000, 216.310], ["M9", 390.000, 220.310], ["M9", 390.000, 224.310], ["M9", 390.000, 228.310],
  ["M9", 430.000, 16.310], ["M9", 430.000, 20.310], ["M9", 430.000, 24.310], ["M9", 430.000, 28.310],
  ["M9", 430.000, 56.310], ["M9", 430.000, 60.310], ["M9", 430.000, 64.310], ["M9", 430.000, 68.310],
  ["M9", 430.000, 96.310], ["M9", 430.000, 100.310], ["M9", 430.000, 104.310], ["M9", 430.000, 108.310],
  ["M9", 430.000, 136.310], ["M9", 430.000, 140.310], ["M9", 430.000, 144.310], ["M9", 430.000, 148.310],
  ["M9", 430.000, 176.310], ["M9", 430.000, 180.310], ["M9", 430.000, 184.310], ["M9", 430.000, 188.310],
  ["M9", 430.000, 216.310], ["M9", 430.000, 220.310], ["M9", 430.000, 224.310], ["M9", 430.000, 228.310],
  ["M9", 470.000, 16.310], ["M9", 470.000, 20.310], ["M9", 470.000, 24.310], ["M9", 470.000, 28.310],
  ["M9", 470.000, 56.310], ["M9", 470.000, 60.310], ["M9", 470.000, 64.310], ["M9", 470.000, 68.310],
  ["M9", 470.000, 96.310], ["M9", 470.000, 100.310], ["M9", 470.000, 104.310], ["M9", 470.000, 108.310],
  ["M9", 470.000, 136.310], ["M9", 470.000, 140.310], ["M9", 470.000, 144.310], ["M9", 470.000, 148.310],
  ["M9", 470.000, 176.310], ["M9", 470.000, 180.310], ["M9", 470.000, 184.310], ["M9", 470.000, 188.310],
  ["M9", 470.000, 216.310], ["M9", 470.000, 220.310], ["M9", 470.000, 224.310], ["M9", 470.000, 228.310],
  ["M9", 510.000, 16.310], ["M9", 510.000, 20.310], ["M9", 510.000, 24.310], ["M9", 510.000, 28.310],
  ["M9", 510.000, 56.310], ["M9", 510.000, 60.310], ["M9", 510.000, 64.310], ["M9", 510.000, 68.310],
  ["M9", 510.000, 96.310], ["M9", 510.000, 100.310], ["M9", 510.000, 104.310], ["M9", 510.000, 108.310],
  ["M9", 510.000, 136.310], ["M9", 510.000, 140.310], ["M9", 510.000, 144.310], ["M9", 510.000, 148.310],
  ["M9", 510.000, 176.310], ["M9", 510.000, 180.310], ["M9", 510.000, 184.310], ["M9", 510.000, 188.310],
  ["M9", 510.000, 216.310], ["M9", 510.000, 220.310], ["M9", 510.000, 224.310], ["M9", 510.000, 228.310],
  ["M9", 550.000, 16.310], ["M9", 550.000, 20.310], ["M9", 550.000, 24.310], ["M9", 550.000, 28.310],
  ["M9", 550.000, 56.310], ["M9", 550.000, 60.310], ["M9", 550.000, 64.310], ["M9", 550.000, 68.310],
  ["M9", 550.000, 96.310], ["M9", 550.000, 100.310], ["M9", 550.000, 104.310], ["M9", 550.000, 108.310],
  ["M9", 550.000, 136.310], ["M9", 550.000, 140.310], ["M9", 550.000, 144.310], ["M9", 550.000, 148.310],
  ["M9", 550.000, 176.310], ["M9", 550.000, 180.310], ["M9", 550.000, 184.310], ["M9", 550.000, 188.310],
  ["M9", 550.000, 216.310], ["M9", 550.000, 220.310], ["M9", 550.000, 224.310], ["M9", 550.000, 228.310],
  ["M9", 590.000, 16.310], ["M9", 590.000, 20.310], ["M9", 590.000, 24.310], ["M9", 590.000, 28.310],
  ["M9", 590.000, 56.310], ["M9", 590.000, 60.310], ["M9", 590.000, 64.310], ["M9", 590.000, 68.310],
  ["M9", 590.000, 96.310], ["M9", 590.000, 100.310], ["M9", 590.000, 104.310], ["M9", 590.000, 108.310],
  ["M9", 590.000, 136.310], ["M9", 590.000, 140.310], ["M9", 590.000, 144.310], ["M9", 590.000, 148.310],
  ["M9", 590.000, 176.310], ["M9", 590.000, 180.310], ["M9", 590.000, 184.310], ["M9", 590.000, 188.310],
  ["M9", 590.000, 216.310], ["M9", 590.000, 220.310], ["M9", 590.000, 224.310], ["M9", 590.000, 228.310],
  ["M9", 630.000, 16.310], ["M9", 630.000, 20.310], ["M9", 630.000, 24.310], ["M9", 630.000, 28.310],
  ["M9", 630.000, 56.310], ["M9", 630.000, 60.310], ["M9", 630.000, 64.310], ["M9", 630.000, 68.310],
  ["M9", 630.000, 96.310], ["M9", 630.000, 100.310], ["M9", 630.000, 104.310], ["M9", 630.000, 108.310],
  ["M9", 630.000, 136.310], ["M9", 630.000, 140.310], ["M9", 630.000, 144.310], ["M9", 630.000, 148.310],
  ["M9", 630.000, 176.310], ["M9", 630.000, 180.310], ["M9", 630.000, 184.310], ["M9", 630.000, 188.310],
  ["M9", 630.000, 216.310], ["M9", 630.000, 220.310], ["M9", 630.000, 224.310], ["M9", 630.000, 228.310],
  ["M9", 670.000, 16.310], ["M9", 670.000, 20.310], ["M9", 670.000, 24.310], ["M9", 670.000, 28.310],
  ["M9", 670.000, 56.310], ["M9", 670.000, 60.310], ["M9", 670.000, 64.310], ["M9", 670.000, 68.310],
  ["M9", 670.000, 96.310], ["M9", 670.000, 100.310], ["M9", 670.000, 104.310], ["M9", 670.000, 108.310],
  ["M9", 670.000, 136.310], ["M9", 670.000, 140.310], ["M9", 670.000, 144.310], ["M9", 670.000, 148.310],
  ["M9", 670.000, 176.310], ["M9", 670.000, 180.310], ["M9", 670.000, 184.310], ["M9", 670.000, 188.310],
  ["M9", 670.000, 216.310], ["M9", 670.000, 220.310], ["M9", 670.000, 224.310], ["M9", 670.000, 228.310],
  ["M9", 710.000, 16.310], ["M9", 710.000, 20.310], ["M9", 710.000, 24.310], ["M9", 710.000, 28.310],
  ["M9", 710.000, 56.310], ["M9", 710.000, 60.310], ["M9", 710.000, 64.310], ["M9", 710.000, 68.310],
  ["M9", 710.000, 96.310], ["M9", 710.000, 100.310], ["M9", 710.000, 104.310], ["M9", 710.000, 108.310],
  ["M9", 710.000, 136.310], ["M9", 710.000, 140.310], ["M9", 710.000, 144.310], ["M9", 710.000, 148.310],
  ["M9", 710.000, 176.310], ["M9", 710.000, 180.310], ["M9", 710.000, 184.310], ["M9", 710.000, 188.310],
  ["M9", 710.000, 216.310], ["M9", 710.000, 220.310], ["M9", 710.000, 224.310], ["M9", 710.000, 228.310],
]
sources.VSS = [
  ["M9", 10.000, 16.310], ["M9", 10.000, 20.310], ["M9", 10.000, 24.310], ["M9", 10.000, 28.310],
  ["M9", 10.000, 56.310], ["M9", 10.000, 60.310], ["M9", 10.000, 64.310], ["M9", 10.000, 68.310],
  ["M9", 10.000, 96.310], ["M9", 10.000, 100.310], ["M9", 10.000, 104.310], ["M9", 10.000, 108.310],
  ["M9", 10.000, 136.310], ["M9", 10.000, 140.310], ["M9", 10.000, 144.310], ["M9", 10.000, 148.310],
  ["M9", 10.000, 176.310], ["M9", 10.000, 180.310], ["M9", 10.000, 184.310], ["M9", 10.000, 188.310],
  ["M9", 10.000, 216.310], ["M9", 10.000, 220.310], ["M9", 10.000, 224.310], ["M9", 10.000, 228.310],
  ["M9", 50.000, 16.310], ["M9", 50.000, 20.310], ["M9", 50.000, 24.310], ["M9", 50.000, 28.310],
  ["M9", 50.000, 56.310], ["M9", 50.000, 60.310], ["M9", 50.000, 64.310], ["M9", 50.000, 68.310],
  ["M9", 50.000, 96.310], ["M9", 50.000, 100.310], ["M9", 50.000, 104.310], ["M9", 50.000, 108.310],
  ["M9", 50.000, 136.310], ["M9", 50.000, 140.310], ["M9", 50.000, 144.310], ["M9", 50.000, 148.310],
  ["M9", 50.000, 176.310], ["M9", 50.000, 180.310], ["M9", 50.000, 184.310], ["M9", 50.000, 188.310],
  ["M9", 50.000, 216.310], ["M9", 50.000, 220.310], ["M9", 50.000, 224.310], ["M9", 50.000, 228.310],
  ["M9", 90.000, 16.310], ["M9", 90.000, 20.310], ["M9", 90.000, 24.310], ["M9", 90.000, 28.310],
  ["M9", 90.000, 56.310], ["M9", 90.000, 60.310], ["M9", 90.000, 64.310], ["M9", 90.000, 68.310],
  ["M9", 90.000, 96.310], ["M9", 90.000, 100.310], ["M9", 90.000, 104.310], ["M9", 90.000, 108.310],
  ["M9", 90.000, 136.310], ["M9", 90.000, 140.310], ["M9", 90.000, 144.310], ["M9", 90.000, 148.310],
  ["M9", 90.000, 176.310], ["M9", 90.000, 180.310], ["M9", 90.000, 184.310], ["M9", 90.000, 188.310],
  ["M9", 90.000, 216.310], ["M9", 90.000, 220.310], ["M9", 90.000, 224.310], ["M9", 90.000, 228.310],
  ["M9", 130.000, 16.310], ["M9", 130.000, 20.310], ["M9", 130.000, 24.310], ["M9", 130.000, 28.310],
  ["M9", 130.000, 56.310], ["M9", 130.000, 60.310], ["M9", 130.000, 64.310], ["M9", 130.000, 68.310],
  ["M9", 130.000, 96.310], ["M9", 130.000, 100.310], ["M9", 130.000, 104.310], ["M9", 130.000, 108.310],
  ["M9", 130.000, 136.310], ["M9", 130.000, 140.310], ["M9", 130.000, 144.310], ["M9", 130.000, 148.310],
  ["M9", 130.000, 176.310], ["M9", 130.000, 180.310], ["M9", 130.000, 184.310], ["M9", 130.000, 188.310],
  ["M9", 130.000, 216.310], ["M9", 130.000, 220.310], ["M9", 130.000, 224.310], ["M9", 130.000, 228.310],
  ["M9", 170.000, 16.310], ["M9", 170.000, 20.310], ["M9", 170.000, 24.310], ["M9", 170.000, 28.310],
  ["M9", 170.000, 56.310], ["M9", 170.000, 60.310], ["M9", 170.000, 64.310], ["M9", 170.000, 68.310],
  ["M9", 170.000, 96.310], ["M9", 170.000, 100.310], ["M9", 170.000, 104.310], ["M9", 170.000, 108.310],
  ["M9", 170.000, 136.310], ["M9", 170.000, 140.310], ["M9", 170.000, 144.310], ["M9", 170.000, 148.310],
  ["M9", 170.000, 176.310], ["M9", 170.000, 180.310], ["M9", 170.000, 184.310], ["M9", 170.000, 188.310],
  ["M9", 170.000, 216.310], ["M9", 170.000, 220.310], ["M9", 170.000, 224.310], ["M9", 170.000, 228.310],
  ["M9", 210.000, 16.310], ["M9", 210.000, 20.310], ["M9", 210.000, 24.310], ["M9", 210.000, 28.310],
  ["M9", 210.000, 56.310], ["M9", 210.000, 60.310], ["M9", 210.000, 64.310], ["M9", 210.000, 68.310],
  ["M9", 210.000, 96.310], ["M9", 210.000, 100.310], ["M9", 210.000, 104.310], ["M9", 210.000, 108.310],
  ["M9", 210.000, 136.310], ["M9", 210.000, 140.310], ["M9", 210.000, 144.310], ["M9", 210.000, 148.310],
  ["M9", 210.000, 176.310], ["M9", 210.000, 180.310], ["M9", 210.000, 184.310], ["M9", 210.000, 188.310],
  ["M9", 210.000, 216.310], ["M9", 210.000, 220.310], ["M9", 210.000, 224.310], ["M9", 210.000, 228.310],
  ["M9", 250.000, 16.310], ["M9", 250.000, 20.310], ["M9", 250.000, 24.310], ["M9", 250.000, 28.310],
  ["M9", 250.000, 56.310], ["M9", 250.000, 60.310], ["M9", 250.000, 64.310], ["M9", 250.000, 68.310],
  ["M9", 250.000, 96.310], ["M9", 250.000, 100.310], ["M9", 250.000, 104.310], ["M9", 250.000, 108.310],
  ["M9", 250.000, 136.310], ["M9", 250.000, 140.310], ["M9", 250.000, 144.310], ["M9", 250.000, 148.310],
  ["M9", 250.000, 176.310], ["M9", 250.000, 180.310], ["M9", 250.000, 184.310], ["M9", 250.000, 188.310],
  ["M9", 250.000, 216.310], ["M9", 250.000, 220.310], ["M9", 250.000, 224.310], ["M9", 250.000, 228.310],
  ["M9", 290.000, 16.310], ["M9", 290.000, 20.310], ["M9", 290.000, 24.310], ["M9", 290.000, 28.310],
  ["M9", 290.000, 56.310], ["M9", 290.000, 60.310], ["M9", 290.000, 64.310], ["M9", 290.000, 68.310],
  ["M9", 290.000, 96.310], ["M9", 290.000, 100.310], ["M9", 290.000, 104.310], ["M9", 290.000, 108.310],
  ["M9", 290.000, 136.310], ["M9", 290.000, 140.310], ["M9", 290.000, 144.310], ["M9", 290.000, 148.310],
  ["M9", 290.000, 176.310], ["M9", 290.000, 180.310], ["M9", 290.000, 184.310], ["M9", 290.000, 188.310],
  ["M9", 290.000, 216.310], ["M9", 290.000, 220.310], ["M9", 290.000, 224.310], ["M9", 290.000, 228.310],
  ["M9", 330.000, 16.310], ["M9", 330.000, 20.310], ["M9", 330.000, 24.310], ["M9", 330.000, 28.310],
  ["M9", 330.000, 56.310], ["M9", 330.000, 60.310], ["M9", 330.000, 64.310], ["M9", 330.000, 68.310],
  ["M9", 330.000, 96.310], ["M9", 330.000, 100.310], ["M9", 330.000, 104.310], ["M9", 330.000, 108.310],
  ["M9", 330.000, 136.310], ["M9", 330.000, 140.310], ["M9", 330.000, 144.310], ["M9", 330.000, 148.310],
  ["M9", 330.000, 176.310], ["M9", 330.000, 180.310], ["M9", 330.000, 184.310], ["M9", 330.000, 188.310],
  ["M9", 330.000, 216.310], ["M9", 330.000, 220.310], ["M9", 330.000, 224.310], ["M9", 330.000, 228.310],
  ["M9", 370.000, 16.310], ["M9", 370.000, 20.310], ["M9", 370.000, 24.310], ["M9", 370.000, 28.310],
  ["M9", 370.000, 56.310], ["M9", 370.000, 60.310], ["M9", 370.000, 64.310], ["M9", 370.000, 68.310],
  ["M9", 370.000, 96.310], ["M9", 370.000, 100.310], ["M9", 370.000, 104.310], ["M9", 370.000, 108.310],
  ["M9", 370.000, 136.310], ["M9", 370.000, 140.310], ["M9", 370.000, 144.310], ["M9", 370.000, 148.310],
  ["M9", 370.000, 176.310], ["M9", 370.000, 180.310], ["M9", 370.000, 184.310], ["M9", 370.000, 188.310],
  ["M9", 370.000, 216.310], ["M9", 370.000, 220.310], ["M9", 370.000, 224.310], ["M9", 370.000, 228.310],
  ["M9", 410.000, 16.310], ["M9", 410.000, 20.310], ["M9", 410.000, 24.310], ["M9", 410.000, 28.310],
  ["M9", 410.000, 56.310], ["M9", 410.000, 60.310], ["M9", 410.000, 64.310], ["M9", 410.000, 68.310],
  ["M9", 410.000, 96.310], ["M9", 410.000, 100.310], ["M9", 410.000, 104.310], ["M9", 410.000, 108.310],
  ["M9", 410.000, 136.310], ["M9", 410.000, 140.310], ["M9", 410.000, 144.310], ["M9", 410.000, 148.310],
  ["M9", 410.000, 176.310], ["M9", 410.000, 180.310], ["M9", 410.000, 184.310], ["M9", 410.000, 188.310],
  ["M9", 410.000, 216.310], ["M9", 410.000, 220.310], ["M9", 410.000, 224.310], ["M9", 410.000, 228.310],
  ["M9", 450.000, 16.310], ["M9", 450.000, 20.310], ["M9", 450.000, 24.310], ["M9", 450.000, 28.310],
  ["M9", 450.000, 56.310], ["M9", 450.000, 60.310], ["M9", 450.000, 64.310], ["M9", 450.000, 68.310],
  ["M9", 450.000, 96.310], ["M9", 450.000, 100.310], ["M9", 450.000, 104.310], ["M9", 450.000, 108.310],
  ["M9", 450.000, 136.310], ["M9", 450.000, 140.310], ["M9", 450.000, 144.310], ["M9", 450.000, 148.310],
  ["M9", 450.000, 176.310], ["M9", 450.000, 180.310], ["M9", 450.000, 184.310], ["M9", 450.000, 188.310],
  ["M9", 450.000, 216.310], ["M9", 450.000, 220.310], ["M9", 450.000, 224.310], ["M9", 450.000, 228.310],
  ["M9", 490.000, 16.310], ["M9", 490.000, 20.310], ["M9", 490.000, 24.310], ["M9", 490.000, 28.310],
  ["M9", 490.000, 56.310], ["M9", 490.000, 60.310], ["M9", 490.000, 64.310], ["M9", 490.000, 68.310],
  ["M9", 490.000, 96.310], ["M9", 490.000, 100.310], ["M9", 490.000, 104.310], ["M9", 490.000, 108.310],
  ["M9", 490.000, 136.310], ["M9", 490.000, 140.310], ["M9", 490.000, 144.310], ["M9", 490.000, 148.310],
  ["M9", 490.000, 176.310], ["M9", 490.000, 180.310], ["M9", 490.000, 184.310], ["M9", 490.000, 188.310],
  ["M9", 490.000, 216.310], ["M9", 490.000, 220.310], ["M9", 490.000, 224.310], ["M9", 490.000, 228.310],
  ["M9", 530.000, 16.310], ["M9", 530.000, 20.310], ["M9", 530.000, 24.310], ["M9", 530.000, 28.310],
  ["M9", 530.000, 56.310], ["M9", 530.000, 60.310], ["M9", 530.000, 64.310], ["M9", 530.000, 68.310],
  ["M9", 530.000, 96.310], ["M9", 530.000, 100.310], ["M9", 530.000, 104.310], ["M9", 530.000, 108.310],
  ["M9", 530.000, 136.310], ["M9", 530.000, 140.310], ["M9", 530.000, 144.310], ["M9", 530.000, 148.310],
  ["M9", 530.000, 176.310], ["M9", 530.000, 180.310], ["M9", 530.000, 184.310], ["M9", 530.000, 188.310],
  ["M9", 530.000, 216.310], ["M9", 530.000, 220.310], ["M9", 530.000, 224.310], ["M9", 530.000, 228.310],
  ["M9", 570.000, 16.310], ["M9", 570.000, 20.310], ["M9", 570.000, 24.310], ["M9", 570.000, 28.310],
  ["M9", 570.000, 56.310], ["M9", 570.000, 60.310], ["M9", 570.000, 64.310], ["M9", 570.000, 68.310],
  ["M9", 570.000, 96.310], ["M9", 570.000, 100.310], ["M9", 570.000, 104.310], ["M9", 570.000, 108.310],
  ["M9", 570.000, 136.310], ["M9", 570.000, 140.310], ["M9", 570.000, 144.310], ["M9", 570.000, 148.310],
  ["M9", 570.000, 176.310], ["M9", 570.000, 180.310], ["M9", 570.000, 184.310], ["M9", 570.000, 188.310],
  ["M9", 570.000, 216.310], ["M9", 570.000, 220.310], ["M9", 570.000, 224.310], ["M9", 570.000, 228.310],
  ["M9", 610.000, 16.310], ["M9", 610.000, 20.310], ["M9", 610.000, 24.310], ["M9", 610.000, 28.310],
  ["M9", 610.000, 56.310], ["M9", 610.000, 60.310], ["M9", 610.000, 64.310], ["M9", 610.000, 68.310],
  ["M9", 610.000, 96.310], ["M9", 610.000, 100.310], ["M9", 610.000, 104.310], ["M9", 610.000, 108.310],
  ["M9", 610.000, 136.310], ["M9", 610.000, 140.310], ["M9", 610.000, 144.310], ["M9", 610.000, 148.310],
  ["M9", 610.000, 176.310], ["M9", 610.000, 180.310], ["M9", 610.000, 184.310], ["M9", 610.000, 188.310],
  ["M9", 610.000, 216.310], ["M9", 610.000, 220.310], ["M9", 610.000, 224.310], ["M9", 610.000, 228.310],
  ["M9", 650.000, 16.310], ["M9", 650.000, 20.310], ["M9", 650.000, 24.310], ["M9", 650.000, 28.310],
  ["M9", 650.000, 56.310], ["M9", 650.000, 60.310], ["M9", 650.000, 64.310], ["M9", 650.000, 68.310],
  ["M9", 650.000, 96.310], ["M9", 650.000, 100.310], ["M9", 650.000, 104.310], ["M9", 650.000, 108.310],
  ["M9", 650.000, 136.310], ["M9", 650.000, 140.310], ["M9", 650.000, 144.310], ["M9", 650.000, 148.310],
  ["M9", 650.000, 176.310], ["M9", 650.000, 180.310], ["M9", 650.000, 184.310], ["M9", 650.000, 188.310],
  ["M9", 650.000, 216.310], ["M9", 650.000, 220.310], ["M9", 650.000, 224.310], ["M9", 650.000, 228.310],
  ["M9", 690.000, 16.310], ["M9", 690.000, 20.310], ["M9", 690.000, 24.310], ["M9", 690.000, 28.310],
  ["M9", 690.000, 56.310], ["M9", 690.000, 60.310], ["M9", 690.000, 64.310], ["M9", 690.000, 68.310],
  ["M9", 690.000, 96.310], ["M9", 690.000, 100.310], ["M9", 690.000, 104.310], ["M9", 690.000, 108.310],
  ["M9", 690.000, 136.310], ["M9", 690.000, 140.310], ["M9", 690.000, 144.310], ["M9", 690.000, 148.310],
  ["M9", 690.000, 176.310], ["M9", 690.000, 180.310], ["M9", 690.000, 184.310], ["M9", 690.000, 188.310],
  ["M9", 690.000, 216.310], ["M9", 690.000, 220.310], ["M9", 690.000, 224.310], ["M9", 690.000, 228.310],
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
