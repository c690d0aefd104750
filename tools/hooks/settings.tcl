# Layout tool settings that the database keeps

# The tool's noise cures buffer nets into and over the slices against
# crosstalk, which no limit of the specification asks for. At the top they
# added 2,800 buffers at global route, so they stay off.
set_signoff_parts -noise_cures 0
