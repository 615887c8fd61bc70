# Clock tree settings

# Hold is repaired at both corners with some margin for the extracted run
export HOLD_SLACK_MARGIN = 10
