# Project checks and simulations
