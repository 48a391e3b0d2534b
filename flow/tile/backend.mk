# Tile clock tree, routing and finishing
