# Final stage settings
