# speed grades: the core clock period in ns, which the benches and the power workload run at,
# and the RTL's grade parameter, given as the define LRC_GRADE; the constraints take the
# period from GRADE
GRADE_PERIOD_g1125 := 0.8888
GRADE_PERIOD_g1250 := 0.8
GRADE_MHZ_g1125 := 1125
GRADE_MHZ_g1250 := 1250
GRADE_PERIOD := $(GRADE_PERIOD_$(GRADE))
GRADE_MHZ := $(GRADE_MHZ_$(GRADE))
GRADE_DEFINE := LRC_GRADE=$(GRADE_MHZ)

# committed hand-off views of the grade
VIEWS := views/$(GRADE)$(if $(VARIANT),-$(VARIANT))

# picture of the final layout for the README
PICTURE_g1125 := runs/layout.png
PICTURE_g1250 := runs/layout_g1250.png
PICTURE_g1125-compact := runs/layout_compact.png
PICTURE := $(PICTURE_$(GRADE)$(if $(VARIANT),-$(VARIANT)))
