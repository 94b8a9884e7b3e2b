# laypnr's own setting for the final timing figures and the timing views

# Both are read as sign-off reads them, without the tool's own allowance for
# crosstalk, which reads a routed tile far worse than sign-off does.
set plain_timing {set_signoff_aim -off}
