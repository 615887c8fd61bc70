# Final stage settings

# The stock settings of this stage serve the tile so far.
