# Column clock trunk, routing and finishing
