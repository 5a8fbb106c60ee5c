# ==============================================================================
# __init__.py : metal-only ECO mapper onto spare cells
# ==============================================================================
