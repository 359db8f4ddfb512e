# The grade takes no ECO after it, so the flow keeps only the margin for
# its difference from sign-off's extraction, and none for an ECO's rebuilt
# cells.
SETUP_SLACK_MARGIN = 0.1
