# Own checks of the design: scan shift, reset state and the targets that sign-off does not measure
