s/^  SKIP_TAKES_ZERO: true;/  SKIP_TAKES_ZERO: false;/
