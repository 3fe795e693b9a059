# CLOCK PICTURE
# The top's clock tree over its outline, written from the final database and
# reduced to 64 colours like the routed pictures
.PHONY: clock-picture
clock-picture: views-redonda_eq
	$(call run_tcl,redonda_eq,flow/clock_picture.tcl) && \
	convert runs/redonda_eq_clock.png -colors 64 PNG8:runs/redonda_eq_clock.png

pictures: clock-picture
