# Routing settings
