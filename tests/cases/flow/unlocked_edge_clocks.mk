bad-pnr:
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/fic_top.lpf --json x.json
